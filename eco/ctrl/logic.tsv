# Gate-level patch for the CTRL register, written against the release 1.2 netlist.
# name	kind	anchor	pins	function
# CONTROL REGISTER
ctrl_q0	SDFH	cluster:19	CLK=clknet_leaf_28_clk D=ctrl_next_0 SE=net384 SI=_08845_ QN=ctrl_no_predict_n	CTRL bit 0, NO_PREDICT, stored inverted as register u_ring.u_regs.ctrl_q[0]
ctrl_q1	SDFH	cluster:19	CLK=clknet_leaf_28_clk D=ctrl_next_1 SE=net384 SI=ctrl_no_predict_n QN=ctrl_single_issue_n	CTRL bit 1, SINGLE_ISSUE, stored inverted as register u_ring.u_regs.ctrl_q[1]
u_backend.gen_thread[2].u_window.head_masks_q[45]$_DFF_P_	MOVE	-	SI=ctrl_single_issue_n	scan chain 5 continues after the two CTRL flops
ctrl_out0	INVX2	cluster:19	A=ctrl_no_predict_n Y=ctrl_no_predict	NO_PREDICT
ctrl_out1	INVX2	cluster:19	A=ctrl_single_issue_n Y=ctrl_single_issue	SINGLE_ISSUE
# SINGLE_ISSUE
# Each thread's issue (window pop, busy bits, op count) is narrowed to the
# port 0 pick by the term that marks the first pick among its issues, which
# the select already forms. The port 1 slot keeps its pick and drops it as
# invalid, so its operand path carries no patch.
select_held0	AOI22	remap6157	A1=ctrl_single_issue A2=_13854_ B1=ctrl_single_issue B2=_13969_ Y=select_held_0_n	thread 0 not held by SINGLE_ISSUE (the two terms whose NOR marks the first pick)
select_issue0	NAND2	remap6157	A=_13727_ B=select_held_0_n Y=select_issue_blocked_0	thread 0 not ready, or not first while SINGLE_ISSUE
remap6157	MOVE	-	B=select_issue_blocked_0	issue of thread 0
remap8828	MOVE	-	B=select_issue_blocked_0	window 0 head update on issue
select_issue3_n	INV	_45607_	A=_14315_ Y=select_issue_3_old_n	thread 3 not issued
select_issue3	AOI21	_45607_	A1=ctrl_single_issue A2=_30610_ B=select_issue_3_old_n Y=select_issue_3	thread 3 issue, first pick only while SINGLE_ISSUE
_45699_	MOVE	-	A=select_issue_3	issue of thread 3
_45888_	MOVE	-	B=select_issue_3	issue of thread 3
_70452_	MOVE	-	B=select_issue_3	issue of thread 3
_70453_	MOVE	-	A1=select_issue_3	issue of thread 3
_72704_	MOVE	-	A3=select_issue_3	issue of thread 3
rebuffer4575	MOVE	-	A=select_issue_3	issue of thread 3, inverted copies
remap6621	MOVE	-	B=select_issue_3	issue of thread 3
remap8879	MOVE	-	B=select_issue_3	issue of thread 3
select_issue2	OAI21	remap6596	A1=ctrl_single_issue_n A2=_30607_ B=_13856_ Y=select_issue_blocked_2	thread 2 not ready, or not first while SINGLE_ISSUE
remap6596	MOVE	-	C=select_issue_blocked_2	issue of thread 2
select_ready1	INV	_45473_	A=_13967_ Y=select_ready_1	thread 1 head ready
select_issue1	OAI21	_45473_	A1=ctrl_single_issue_n A2=_18252_ B=select_ready_1 Y=select_issue_blocked_1	thread 1 not ready, or not first while SINGLE_ISSUE
_45473_	MOVE	-	C=select_issue_blocked_1	issue of thread 1
select_valid1_n	NOR2	_72731_	A=_41521_ B=ctrl_single_issue Y=select_valid_1_n	port 1 pick not dropped, inverted
select_valid1	INV	_72731_	A=select_valid_1_n Y=select_dropped_1	port 1 pick dropped, or none while SINGLE_ISSUE
_72731_	MOVE	-	A=select_dropped_1	port 1 slot valid takes SINGLE_ISSUE
# NO_PREDICT
# The bit runs some 100 um north to the BTB flops, through a repeater on the way.
ctrl_no_predict_repeater	BUF	cluster:14	A=ctrl_no_predict Y=ctrl_no_predict_fetch	NO_PREDICT repeated for the fetch area
btb_lookup1_a	INV	u_frontend.bank[1].u_btb.lookup_done$_SDFF_PP0_	A=_41519_ Y=btb_lookup_1_n	bank 1 lookup done, inverted
btb_lookup1	NOR2	u_frontend.bank[1].u_btb.lookup_done$_SDFF_PP0_	A=btb_lookup_1_n B=ctrl_no_predict_fetch Y=btb_lookup_next_1	bank 1 lookup done, none while NO_PREDICT
u_frontend.bank[1].u_btb.lookup_done$_SDFF_PP0_	MOVE	-	D=btb_lookup_next_1	bank 1 lookup takes NO_PREDICT
btb_lookup0_a	INV	u_frontend.bank[0].u_btb.lookup_done$_SDFF_PP0_	A=_41518_ Y=btb_lookup_0_n	bank 0 lookup done, inverted
btb_lookup0	NOR2	u_frontend.bank[0].u_btb.lookup_done$_SDFF_PP0_	A=btb_lookup_0_n B=ctrl_no_predict_fetch Y=btb_lookup_next_0	bank 0 lookup done, none while NO_PREDICT
u_frontend.bank[0].u_btb.lookup_done$_SDFF_PP0_	MOVE	-	D=btb_lookup_next_0	bank 0 lookup takes NO_PREDICT
# ADDRESS 0x05
ctrl_addr_a	NAND2	u_ring.u_regs.ack_error$_DFFE_PP_	A=net683 B=net688 Y=ctrl_addr_a0a2_n	not (address bits 0 and 2)
ctrl_addr_b	NAND2	u_ring.u_regs.ack_error$_DFFE_PP_	A=net686 B=net690 Y=ctrl_addr_a1a3	address bit 1 or 3
ctrl_addr_c	NAND2	u_ring.u_regs.ack_error$_DFFE_PP_	A=net1825 B=net2058 Y=ctrl_access_high_n	not (access with address bits 7:4 zero)
ctrl_addr	NOR3	u_ring.u_regs.ack_error$_DFFE_PP_	A=ctrl_addr_a0a2_n B=ctrl_addr_a1a3 C=ctrl_access_high_n Y=ctrl_selected	ring access to address 0x05
ctrl_write_a	NAND3	u_ring.u_regs.ack_error$_DFFE_PP_	A=net1825 B=net2058 C=_31041_ Y=ctrl_access_write_n	not (write access with address bits 7:4 zero)
ctrl_write	NOR3	u_ring.u_regs.ack_error$_DFFE_PP_	A=ctrl_addr_a0a2_n B=ctrl_addr_a1a3 C=ctrl_access_write_n Y=ctrl_write	ring write to CTRL
ctrl_write_inv	INV	u_ring.u_regs.ack_error$_DFFE_PP_	A=ctrl_write Y=ctrl_write_n	no ring write to CTRL
ctrl_reset	INV	u_ring.u_regs.ack_error$_DFFE_PP_	A=net4517 Y=ctrl_reset	core reset, asserted high
# NEXT STATE
ctrl_mux0	AOI22	u_ring.u_regs.ack_error$_DFFE_PP_	A1=ctrl_write A2=_31049_ B1=ctrl_write_n B2=ctrl_no_predict Y=ctrl_mux_0_n	bit 0 written or held, inverted
ctrl_next0	NOR2	u_ring.u_regs.ack_error$_DFFE_PP_	A=ctrl_mux_0_n B=ctrl_reset Y=ctrl_next_0	bit 0 next state, cleared by reset
ctrl_mux1	AOI22	u_ring.u_regs.ack_error$_DFFE_PP_	A1=ctrl_write A2=_31054_ B1=ctrl_write_n B2=ctrl_single_issue Y=ctrl_mux_1_n	bit 1 written or held, inverted
ctrl_next1	NOR2	u_ring.u_regs.ack_error$_DFFE_PP_	A=ctrl_mux_1_n B=ctrl_reset Y=ctrl_next_1	bit 1 next state, cleared by reset
# READ DATA AND ERROR
ctrl_read0_a	NAND2	u_ring.u_regs.ack_data[0]$_DFFE_PP_	A=ctrl_selected B=ctrl_no_predict Y=ctrl_read_0_n	CTRL bit 0 read, inverted
ctrl_read0	NAND2	u_ring.u_regs.ack_data[0]$_DFFE_PP_	A=_31220_ B=ctrl_read_0_n Y=ctrl_read_data_0	read data bit 0 with CTRL
_62514_	MOVE	-	A1=ctrl_read_data_0	response bit 0 takes the new read data
ctrl_read1_a	AOI21	u_ring.u_regs.ack_data[1]$_DFFE_PP_	A1=ctrl_selected A2=ctrl_single_issue B=_31226_ Y=ctrl_response_1_n	response bit 1 with CTRL, inverted
ctrl_read1	INV	u_ring.u_regs.ack_data[1]$_DFFE_PP_	A=ctrl_response_1_n Y=ctrl_response_1	response bit 1 with CTRL
u_ring.u_regs.ack_data[1]$_DFFE_PP_	MOVE	-	D=ctrl_response_1	response bit 1 takes CTRL
ctrl_error	NOR2	u_ring.u_regs.ack_error$_DFFE_PP_	A=net2057 B=ctrl_selected Y=ctrl_error_access	access to an address other than 0x05
_73985_	MOVE	-	A2=ctrl_error_access	address 0x05 is mapped
