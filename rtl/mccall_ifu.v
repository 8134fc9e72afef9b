// Fetch, decode and issue block of a four-thread dual-issue RV32IM core.
module mccall_ifu #(
  parameter WINDOW_DEPTH = 12,
  parameter CACHE_KB     = 8              // 8 or 16
) (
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

  // PART
  // The 16 KB part has a tag and a data macro for each way of a bank, four macros more.
  localparam        MACROS   = (CACHE_KB == 16) ? 18 : 14;
  localparam [31:0] BLOCK_ID = (CACHE_KB == 16) ? 32'h4946_5532 : 32'h4946_5531;
  localparam [31:0] IDCODE   = (CACHE_KB == 16) ? 32'h1c0a_2001 : 32'h1c0a_1001;

  // FETCH QUEUE HEAD TO DECODE
  wire         dec0_valid;
  wire [1:0]   dec0_thread;
  wire [29:0]  dec0_pc;
  wire [31:0]  dec0_instr;
  wire         dec0_btb_hit;
  wire [1:0]   dec0_btb_counter;
  wire         dec0_pred_taken;
  wire [29:0]  dec0_pred_target;
  wire         dec0_fault;
  wire         dec1_valid;
  wire [1:0]   dec1_thread;
  wire [29:0]  dec1_pc;
  wire [31:0]  dec1_instr;
  wire         dec1_btb_hit;
  wire [1:0]   dec1_btb_counter;
  wire         dec1_pred_taken;
  wire [29:0]  dec1_pred_target;
  wire         dec1_fault;

  // FLUSH AND WINDOW STATE
  wire         flush_valid;
  wire [1:0]   flush_thread;
  wire [15:0]  win_count;

  // RING REGISTER FIELDS
  wire [3:0]   thread_en;
  wire         no_predict;
  wire         single_issue;
  wire [119:0] thread_pc;
  wire [1:0]   ev_issue;
  wire         ev_redirect;
  wire         ev_miss;

  // MBIST BUS
  wire         mbist_start_tck;
  wire         mbist_update_tck;
  wire         mbist_active;
  wire         mbist_done;
  wire [MACROS-1:0] mbist_result;
  wire [MACROS-1:0] mbist_fail;
  wire [MACROS-9:0] frontend_fail;        // fail bits 5:0, then 17:14 in the 16 KB part
  wire         mbist_en;
  wire         mbist_ce;
  wire         mbist_we;
  wire [7:0]   mbist_addr;
  wire         mbist_data;
  wire         mbist_expect;

  ifu_frontend #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .CACHE_KB     (CACHE_KB)
  ) u_frontend (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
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
    .thread_en         (thread_en),
    .no_predict        (no_predict),
    .win_count         (win_count),
    .mbist_active      (mbist_active),
    .mbist_en          (mbist_en),
    .mbist_ce          (mbist_ce),
    .mbist_we          (mbist_we),
    .mbist_addr        (mbist_addr),
    .mbist_data        (mbist_data),
    .mbist_expect      (mbist_expect),
    .mbist_fail        (frontend_fail),
    .flush_valid       (flush_valid),
    .flush_thread      (flush_thread),
    .thread_pc         (thread_pc),
    .ev_redirect       (ev_redirect),
    .ev_miss           (ev_miss),
    .dec0_valid        (dec0_valid),
    .dec0_thread       (dec0_thread),
    .dec0_pc           (dec0_pc),
    .dec0_instr        (dec0_instr),
    .dec0_btb_hit      (dec0_btb_hit),
    .dec0_btb_counter  (dec0_btb_counter),
    .dec0_pred_taken   (dec0_pred_taken),
    .dec0_pred_target  (dec0_pred_target),
    .dec0_fault        (dec0_fault),
    .dec1_valid        (dec1_valid),
    .dec1_thread       (dec1_thread),
    .dec1_pc           (dec1_pc),
    .dec1_instr        (dec1_instr),
    .dec1_btb_hit      (dec1_btb_hit),
    .dec1_btb_counter  (dec1_btb_counter),
    .dec1_pred_taken   (dec1_pred_taken),
    .dec1_pred_target  (dec1_pred_target),
    .dec1_fault        (dec1_fault)
  );

  ifu_backend #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_backend (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .dec0_valid        (dec0_valid),
    .dec0_thread       (dec0_thread),
    .dec0_pc           (dec0_pc),
    .dec0_instr        (dec0_instr),
    .dec0_btb_hit      (dec0_btb_hit),
    .dec0_btb_counter  (dec0_btb_counter),
    .dec0_pred_taken   (dec0_pred_taken),
    .dec0_pred_target  (dec0_pred_target),
    .dec0_fault        (dec0_fault),
    .dec1_valid        (dec1_valid),
    .dec1_thread       (dec1_thread),
    .dec1_pc           (dec1_pc),
    .dec1_instr        (dec1_instr),
    .dec1_btb_hit      (dec1_btb_hit),
    .dec1_btb_counter  (dec1_btb_counter),
    .dec1_pred_taken   (dec1_pred_taken),
    .dec1_pred_target  (dec1_pred_target),
    .dec1_fault        (dec1_fault),
    .flush_valid       (flush_valid),
    .flush_thread      (flush_thread),
    .single_issue      (single_issue),
    .mbist_active      (mbist_active),
    .mbist_en          (mbist_en),
    .mbist_ce          (mbist_ce),
    .mbist_we          (mbist_we),
    .mbist_addr        (mbist_addr),
    .mbist_data        (mbist_data),
    .mbist_expect      (mbist_expect),
    .mbist_fail        (mbist_fail[13:6]),
    .win_count         (win_count),
    .ev_issue          (ev_issue),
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
    .iss1_pred_target  (iss1_pred_target)
  );

  ifu_ring #(
    .BLOCK_ID (BLOCK_ID)
  ) u_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_hop    (ring_in_hop),
    .ring_in_resp   (ring_in_resp),
    .ring_in_write  (ring_in_write),
    .ring_in_error  (ring_in_error),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_hop   (ring_out_hop),
    .ring_out_resp  (ring_out_resp),
    .ring_out_write (ring_out_write),
    .ring_out_error (ring_out_error),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .thread_en      (thread_en),
    .no_predict     (no_predict),
    .single_issue   (single_issue),
    .thread_pc      (thread_pc),
    .ev_issue       (ev_issue),
    .ev_redirect    (ev_redirect),
    .ev_miss        (ev_miss)
  );

  ifu_tap #(
    .MACROS (MACROS),
    .IDCODE (IDCODE)
  ) u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .mbist_start  (mbist_start_tck),
    .mbist_update (mbist_update_tck),
    .mbist_done   (mbist_done),
    .mbist_result (mbist_result)
  );

  ifu_mbist #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .start_tck    (mbist_start_tck),
    .update_tck   (mbist_update_tck),
    .active       (mbist_active),
    .done         (mbist_done),
    .result       (mbist_result),
    .mbist_en     (mbist_en),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_expect (mbist_expect),
    .mbist_fail   (mbist_fail)
  );

  // FAIL BITS
  // The backend's register file copies keep bits 13:6 in both parts, so the frontend's
  // way 1 macros of the 16 KB part follow them.
  assign mbist_fail[5:0] = frontend_fail[5:0];

  genvar fail_bit;
  generate
    for (fail_bit = 14; fail_bit < MACROS; fail_bit = fail_bit + 1) begin : way1_fail
      assign mbist_fail[fail_bit] = frontend_fail[fail_bit - 8];
    end
  endgenerate

  // Chains are stitched after placement, so the RTL only reserves the pins.
  assign scan_out = 16'b0;

endmodule
