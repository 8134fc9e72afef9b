# Used spares of the patch in eco/ctrl/logic.tsv, written by scripts/eco_plan.py.
# instance	function	pins
spare_19_sdfhx1_1	ctrl_q0: CTRL bit 0, NO_PREDICT, stored inverted as register u_ring.u_regs.ctrl_q[0]	CLK=clknet_leaf_28_clk D=ctrl_next_0 SE=net384 SI=_08845_ QN=ctrl_no_predict_n
spare_19_sdfhx1_0	ctrl_q1: CTRL bit 1, SINGLE_ISSUE, stored inverted as register u_ring.u_regs.ctrl_q[1]	CLK=clknet_leaf_28_clk D=ctrl_next_1 SE=net384 SI=ctrl_no_predict_n QN=ctrl_single_issue_n
spare_19_invx2_1	ctrl_out0: NO_PREDICT	A=ctrl_no_predict_n Y=ctrl_no_predict
spare_19_invx2_0	ctrl_out1: SINGLE_ISSUE	A=ctrl_single_issue_n Y=ctrl_single_issue
spare_19_aoi22x1_0	select_held0: thread 0 not held by SINGLE_ISSUE (the two terms whose NOR marks the first pick)	A1=ctrl_single_issue A2=_13854_ B1=ctrl_single_issue B2=_13969_ Y=select_held_0_n
spare_19_nand3x1_0	select_issue0: thread 0 not ready, or not first while SINGLE_ISSUE	A=_13727_ B=select_held_0_n Y=select_issue_blocked_0 C=spare_19_high
spare_19_xnor2x1_0	select_issue3_n: thread 3 not issued	A=_14315_ Y=select_issue_3_old_n B=spare_19_low
spare_19_aoi21x1_0	select_issue3: thread 3 issue, first pick only while SINGLE_ISSUE	A1=ctrl_single_issue A2=_30610_ B=select_issue_3_old_n Y=select_issue_3
spare_19_oai22x1_0	select_issue2: thread 2 not ready, or not first while SINGLE_ISSUE	A1=ctrl_single_issue_n A2=_30607_ B1=_13856_ Y=select_issue_blocked_2 B2=spare_19_low
spare_19_xor2x1_0	select_ready1: thread 1 head ready	A=_13967_ Y=select_ready_1 B=spare_19_high
spare_19_oai21x1_0	select_issue1: thread 1 not ready, or not first while SINGLE_ISSUE	A1=ctrl_single_issue_n A2=_18252_ B=select_ready_1 Y=select_issue_blocked_1
spare_26_nor2x1_0	select_valid1_n: port 1 pick not dropped, inverted	A=_41521_ B=ctrl_single_issue Y=select_valid_1_n
spare_26_xnor2x1_0	select_valid1: port 1 pick dropped, or none while SINGLE_ISSUE	A=select_valid_1_n Y=select_dropped_1 B=spare_26_low
spare_14_bufx2_1	ctrl_no_predict_repeater: NO_PREDICT repeated for the fetch area	A=ctrl_no_predict Y=ctrl_no_predict_fetch
spare_11_xnor2x1_0	btb_lookup1_a: bank 1 lookup done, inverted	A=_41519_ Y=btb_lookup_1_n B=spare_11_low
spare_11_nor3x1_0	btb_lookup1: bank 1 lookup done, none while NO_PREDICT	A=btb_lookup_1_n B=ctrl_no_predict_fetch Y=btb_lookup_next_1 C=spare_11_low
spare_12_xnor2x1_0	btb_lookup0_a: bank 0 lookup done, inverted	A=_41518_ Y=btb_lookup_0_n B=spare_12_low
spare_12_nor3x1_0	btb_lookup0: bank 0 lookup done, none while NO_PREDICT	A=btb_lookup_0_n B=ctrl_no_predict_fetch Y=btb_lookup_next_0 C=spare_12_low
spare_9_nand3x1_0	ctrl_addr_a: not (address bits 0 and 2)	A=net683 B=net688 Y=ctrl_addr_a0a2_n C=spare_9_high
spare_9_nand2x1_1	ctrl_addr_b: address bit 1 or 3	A=net686 B=net690 Y=ctrl_addr_a1a3
spare_9_nand2x1_0	ctrl_addr_c: not (access with address bits 7:4 zero)	A=net1825 B=net2058 Y=ctrl_access_high_n
spare_9_nor3x1_0	ctrl_addr: ring access to address 0x05	A=ctrl_addr_a0a2_n B=ctrl_addr_a1a3 C=ctrl_access_high_n Y=ctrl_selected
spare_8_nand3x1_0	ctrl_write_a: not (write access with address bits 7:4 zero)	A=net1825 B=net2058 C=_31041_ Y=ctrl_access_write_n
spare_8_nor3x1_0	ctrl_write: ring write to CTRL	A=ctrl_addr_a0a2_n B=ctrl_addr_a1a3 C=ctrl_access_write_n Y=ctrl_write
spare_9_xnor2x1_0	ctrl_write_inv: no ring write to CTRL	A=ctrl_write Y=ctrl_write_n B=spare_9_low
spare_9_nor2x1_1	ctrl_reset: core reset, asserted high	A=net4517 Y=ctrl_reset B=spare_9_low
spare_9_aoi22x1_0	ctrl_mux0: bit 0 written or held, inverted	A1=ctrl_write A2=_31049_ B1=ctrl_write_n B2=ctrl_no_predict Y=ctrl_mux_0_n
spare_9_nor2x1_0	ctrl_next0: bit 0 next state, cleared by reset	A=ctrl_mux_0_n B=ctrl_reset Y=ctrl_next_0
spare_8_aoi22x1_0	ctrl_mux1: bit 1 written or held, inverted	A1=ctrl_write A2=_31054_ B1=ctrl_write_n B2=ctrl_single_issue Y=ctrl_mux_1_n
spare_9_oai22x1_0	ctrl_next1: bit 1 next state, cleared by reset	A1=ctrl_mux_1_n A2=ctrl_reset Y=ctrl_next_1 B1=spare_9_high B2=spare_9_high
spare_3_aoi22x1_0	ctrl_read0_a: CTRL bit 0 read, inverted	A1=ctrl_selected A2=ctrl_no_predict Y=ctrl_read_0_n B1=spare_3_low B2=spare_3_low
spare_8_nand2x1_1	ctrl_read0: read data bit 0 with CTRL	A=_31220_ B=ctrl_read_0_n Y=ctrl_read_data_0
spare_9_aoi21x1_0	ctrl_read1_a: response bit 1 with CTRL, inverted	A1=ctrl_selected A2=ctrl_single_issue B=_31226_ Y=ctrl_response_1_n
spare_9_xor2x1_0	ctrl_read1: response bit 1 with CTRL	A=ctrl_response_1_n Y=ctrl_response_1 B=spare_9_high
spare_8_nor2x1_1	ctrl_error: access to an address other than 0x05	A=net2057 B=ctrl_selected Y=ctrl_error_access
