// Top of the 16 KB part, the block with an instruction cache of twice the size.
module mccall_ifu_16k (
  // CORE CLOCK AND RESET
  input          clk,
  input          rst_n,

  // REFILL AND REQUEST
  output         l2_req_valid,
  input          l2_req_ready,
  output [25:0]  l2_req_addr,
  output         l2_req_id,
  input          l2_rsp_valid,
  output         l2_rsp_ready,
  input          l2_rsp_id,
  input  [25:0]  l2_rsp_addr,
  input  [1:0]   l2_rsp_beat,
  input  [127:0] l2_rsp_data,
  input          l2_rsp_error,

  // ISSUE PORT 0
  output         iss0_valid,
  output [1:0]   iss0_thread,
  output         iss0_epoch,
  output [29:0]  iss0_pc,
  output [3:0]   iss0_class,
  output [3:0]   iss0_funct,
  output [4:0]   iss0_rd,
  output [31:0]  iss0_imm,
  output [31:0]  iss0_rs1_data,
  output [31:0]  iss0_rs2_data,
  output         iss0_btb_hit,
  output [1:0]   iss0_btb_counter,
  output         iss0_pred_taken,
  output [29:0]  iss0_pred_target,

  // ISSUE PORT 1
  output         iss1_valid,
  output [1:0]   iss1_thread,
  output         iss1_epoch,
  output [29:0]  iss1_pc,
  output [3:0]   iss1_class,
  output [3:0]   iss1_funct,
  output [4:0]   iss1_rd,
  output [31:0]  iss1_imm,
  output [31:0]  iss1_rs1_data,
  output [31:0]  iss1_rs2_data,
  output         iss1_btb_hit,
  output [1:0]   iss1_btb_counter,
  output         iss1_pred_taken,
  output [29:0]  iss1_pred_target,

  // WRITEBACK PORTS
  input          wb0_valid,
  input  [1:0]   wb0_thread,
  input  [4:0]   wb0_rd,
  input          wb0_we,
  input  [31:0]  wb0_data,
  input          wb1_valid,
  input  [1:0]   wb1_thread,
  input  [4:0]   wb1_rd,
  input          wb1_we,
  input  [31:0]  wb1_data,

  // REDIRECT AND BTB TRAINING
  input          redir_valid,
  input  [1:0]   redir_thread,
  input          redir_flush,
  input  [29:0]  redir_pc,
  input          redir_train,
  input  [29:0]  redir_branch_pc,
  input          redir_btb_hit,
  input  [1:0]   redir_btb_counter,
  input          redir_taken,
  input  [29:0]  redir_target,

  // REGISTER RING
  input          ring_clk,
  input          ring_rst_n,
  input          ring_in_valid,
  input  [3:0]   ring_in_hop,
  input          ring_in_resp,
  input          ring_in_write,
  input          ring_in_error,
  input  [7:0]   ring_in_addr,
  input  [31:0]  ring_in_data,
  output         ring_out_valid,
  output [3:0]   ring_out_hop,
  output         ring_out_resp,
  output         ring_out_write,
  output         ring_out_error,
  output [7:0]   ring_out_addr,
  output [31:0]  ring_out_data,

  // TAP
  input          tck,
  input          trst_n,
  input          tms,
  input          tdi,
  output         tdo,

  // SCAN
  input          scan_en,
  input          test_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  mccall_ifu #(
    .CACHE_KB (16)
  ) u_ifu (
    // CORE CLOCK AND RESET
    .clk               (clk),
    .rst_n             (rst_n),

    // REFILL AND REQUEST
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_addr       (l2_req_addr),
    .l2_req_id         (l2_req_id),
    .l2_rsp_valid      (l2_rsp_valid),
    .l2_rsp_ready      (l2_rsp_ready),
    .l2_rsp_id         (l2_rsp_id),
    .l2_rsp_addr       (l2_rsp_addr),
    .l2_rsp_beat       (l2_rsp_beat),
    .l2_rsp_data       (l2_rsp_data),
    .l2_rsp_error      (l2_rsp_error),

    // ISSUE PORT 0
    .iss0_valid        (iss0_valid),
    .iss0_thread       (iss0_thread),
    .iss0_epoch        (iss0_epoch),
    .iss0_pc           (iss0_pc),
    .iss0_class        (iss0_class),
    .iss0_funct        (iss0_funct),
    .iss0_rd           (iss0_rd),
    .iss0_imm          (iss0_imm),
    .iss0_rs1_data     (iss0_rs1_data),
    .iss0_rs2_data     (iss0_rs2_data),
    .iss0_btb_hit      (iss0_btb_hit),
    .iss0_btb_counter  (iss0_btb_counter),
    .iss0_pred_taken   (iss0_pred_taken),
    .iss0_pred_target  (iss0_pred_target),

    // ISSUE PORT 1
    .iss1_valid        (iss1_valid),
    .iss1_thread       (iss1_thread),
    .iss1_epoch        (iss1_epoch),
    .iss1_pc           (iss1_pc),
    .iss1_class        (iss1_class),
    .iss1_funct        (iss1_funct),
    .iss1_rd           (iss1_rd),
    .iss1_imm          (iss1_imm),
    .iss1_rs1_data     (iss1_rs1_data),
    .iss1_rs2_data     (iss1_rs2_data),
    .iss1_btb_hit      (iss1_btb_hit),
    .iss1_btb_counter  (iss1_btb_counter),
    .iss1_pred_taken   (iss1_pred_taken),
    .iss1_pred_target  (iss1_pred_target),

    // WRITEBACK PORTS
    .wb0_valid         (wb0_valid),
    .wb0_thread        (wb0_thread),
    .wb0_rd            (wb0_rd),
    .wb0_we            (wb0_we),
    .wb0_data          (wb0_data),
    .wb1_valid         (wb1_valid),
    .wb1_thread        (wb1_thread),
    .wb1_rd            (wb1_rd),
    .wb1_we            (wb1_we),
    .wb1_data          (wb1_data),

    // REDIRECT AND BTB TRAINING
    .redir_valid       (redir_valid),
    .redir_thread      (redir_thread),
    .redir_flush       (redir_flush),
    .redir_pc          (redir_pc),
    .redir_train       (redir_train),
    .redir_branch_pc   (redir_branch_pc),
    .redir_btb_hit     (redir_btb_hit),
    .redir_btb_counter (redir_btb_counter),
    .redir_taken       (redir_taken),
    .redir_target      (redir_target),

    // REGISTER RING
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_hop       (ring_in_hop),
    .ring_in_resp      (ring_in_resp),
    .ring_in_write     (ring_in_write),
    .ring_in_error     (ring_in_error),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_hop      (ring_out_hop),
    .ring_out_resp     (ring_out_resp),
    .ring_out_write    (ring_out_write),
    .ring_out_error    (ring_out_error),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),

    // TAP
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),

    // SCAN
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

endmodule
