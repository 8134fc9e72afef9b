# Pins of base cells that the patch in eco/ctrl/logic.tsv moves, written by scripts/eco_plan.py.
# instance	pin	from	to	reason
u_backend.gen_thread[2].u_window.head_masks_q[45]$_DFF_P_	SI	_08845_	ctrl_single_issue_n	scan chain 5 continues after the two CTRL flops
remap6157	B	_13728_	select_issue_blocked_0	issue of thread 0
remap8828	B	_13728_	select_issue_blocked_0	window 0 head update on issue
_45699_	A	_14315_	select_issue_3	issue of thread 3
_45888_	B	_14315_	select_issue_3	issue of thread 3
_70452_	B	_14315_	select_issue_3	issue of thread 3
_70453_	A1	_14315_	select_issue_3	issue of thread 3
_72704_	A3	_14315_	select_issue_3	issue of thread 3
rebuffer4575	A	_14315_	select_issue_3	issue of thread 3, inverted copies
remap6621	B	_14315_	select_issue_3	issue of thread 3
remap8879	B	_14315_	select_issue_3	issue of thread 3
remap6596	C	_13855_	select_issue_blocked_2	issue of thread 2
_45473_	C	_13967_	select_issue_blocked_1	issue of thread 1
_72731_	A	_41521_	select_dropped_1	port 1 slot valid takes SINGLE_ISSUE
u_frontend.bank[1].u_btb.lookup_done$_SDFF_PP0_	D	_41519_	btb_lookup_next_1	bank 1 lookup takes NO_PREDICT
u_frontend.bank[0].u_btb.lookup_done$_SDFF_PP0_	D	_41518_	btb_lookup_next_0	bank 0 lookup takes NO_PREDICT
_62514_	A1	_31221_	ctrl_read_data_0	response bit 0 takes the new read data
u_ring.u_regs.ack_data[1]$_DFFE_PP_	D	_31226_	ctrl_response_1	response bit 1 takes CTRL
_73985_	A2	_14455_	ctrl_error_access	address 0x05 is mapped
