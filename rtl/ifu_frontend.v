// Fetch side of the block: fetch select, instruction cache, BTB and fetch queue.
module ifu_frontend #(
  parameter WINDOW_DEPTH = 8,
  parameter CACHE_KB     = 8,
  parameter FAIL_BITS    = (CACHE_KB == 16) ? 10 : 6
) (
  input          clk,
  input          rst_n,
  input          scan_en,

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

  // THREAD CONTROL
  input  [3:0]   thread_en,
  input          no_predict,
  input  [15:0]  win_count,

  // MBIST
  input          mbist_active,
  input          mbist_en,
  input          mbist_ce,
  input          mbist_we,
  input  [7:0]   mbist_addr,
  input          mbist_data,
  input          mbist_expect,
  output [FAIL_BITS-1:0] mbist_fail,     // 16 KB part: way 1 macros in bits 9:6

  // FLUSH AND EVENTS
  output         flush_valid,
  output [1:0]   flush_thread,
  output [119:0] thread_pc,
  output         ev_redirect,
  output         ev_miss,

  // DECODE
  output         dec0_valid,
  output [1:0]   dec0_thread,
  output [29:0]  dec0_pc,
  output [31:0]  dec0_instr,
  output         dec0_btb_hit,
  output [1:0]   dec0_btb_counter,
  output         dec0_pred_taken,
  output [29:0]  dec0_pred_target,
  output         dec0_fault,
  output         dec1_valid,
  output [1:0]   dec1_thread,
  output [29:0]  dec1_pc,
  output [31:0]  dec1_instr,
  output         dec1_btb_hit,
  output [1:0]   dec1_btb_counter,
  output         dec1_pred_taken,
  output [29:0]  dec1_pred_target,
  output         dec1_fault
);

  // REDIRECT PORT REGISTER
  wire [29:0] flush_pc;
  wire [3:0]  flush_hit;
  wire        train_valid;
  wire        train_bank;
  wire [7:0]  train_index;
  wire [31:0] train_entry;

  ifu_fe_redirect u_redirect (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .redir_valid       (redir_valid),
    .redir_thread      (redir_thread),
    .redir_flush       (redir_flush),
    .redir_pc          (redir_pc),
    .redir_train       (redir_train),
    .redir_branch_pc   (redir_branch_pc),
    .redir_target      (redir_target),
    .redir_btb_hit     (redir_btb_hit),
    .redir_btb_counter (redir_btb_counter),
    .redir_taken       (redir_taken),
    .flush_valid       (flush_valid),
    .flush_thread      (flush_thread),
    .flush_pc          (flush_pc),
    .flush_hit         (flush_hit),
    .train_valid       (train_valid),
    .train_bank        (train_bank),
    .train_index       (train_index),
    .train_entry       (train_entry)
  );

  assign ev_redirect = flush_valid;

  // L2 PORT REGISTERS
  wire [1:0]   request_pending;
  wire [51:0]  miss_line;
  wire [1:0]   request_load;
  wire [1:0]   request_held;
  wire         beat_valid;
  wire         beat_bank;
  wire [25:0]  beat_line;
  wire [1:0]   beat_number;
  wire [127:0] beat_data;
  wire         beat_error;

  ifu_fe_refill u_refill (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_addr     (l2_req_addr),
    .l2_req_id       (l2_req_id),
    .l2_rsp_valid    (l2_rsp_valid),
    .l2_rsp_ready    (l2_rsp_ready),
    .l2_rsp_id       (l2_rsp_id),
    .l2_rsp_addr     (l2_rsp_addr),
    .l2_rsp_beat     (l2_rsp_beat),
    .l2_rsp_data     (l2_rsp_data),
    .l2_rsp_error    (l2_rsp_error),
    .request_pending (request_pending),
    .miss_line       (miss_line),
    .request_load    (request_load),
    .request_held    (request_held),
    .beat_valid      (beat_valid),
    .beat_bank       (beat_bank),
    .beat_line       (beat_line),
    .beat_number     (beat_number),
    .beat_data       (beat_data),
    .beat_error      (beat_error),
    .ev_miss         (ev_miss)
  );

  // FETCH SELECT
  wire [19:0]  live_count;
  wire [19:0]  live_count_next;
  wire [4:0]   occupancy_next;
  wire [1:0]   tag_write;
  wire [1:0]   wake;
  wire [1:0]   f0_read;
  wire [1:0]   f0_valid;
  wire [15:0]  f0_index;
  // verilator lint_off UNUSEDSIGNAL
  // Only the 16 KB part's banks have a sixth set bit.
  wire [1:0]   f0_set_top;
  // verilator lint_on UNUSEDSIGNAL
  wire [1:0]   f1_live;
  wire [3:0]   f1_thread;
  wire [59:0]  f1_pc;
  wire [1:0]   pc_write;
  wire [1:0]   wait_set;
  wire [1:0]   halt_set;
  wire [59:0]  next_pc;

  ifu_fe_fetch_select #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_select (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .thread_en       (thread_en),
    .win_count       (win_count),
    .mbist_active    (mbist_active),
    .flush_hit       (flush_hit),
    .flush_pc        (flush_pc),
    .live_count      (live_count),
    .live_count_next (live_count_next),
    .occupancy_next  (occupancy_next),
    .tag_write       (tag_write),
    .wake            (wake),
    .f0_read         (f0_read),
    .f0_valid        (f0_valid),
    .f0_index        (f0_index),
    .f0_set_top      (f0_set_top),
    .f1_live         (f1_live),
    .f1_thread       (f1_thread),
    .f1_pc           (f1_pc),
    .pc_write        (pc_write),
    .wait_set        (wait_set),
    .halt_set        (halt_set),
    .next_pc         (next_pc),
    .thread_pc       (thread_pc)
  );

  // BANKS
  wire [7:0]   write_thread;
  wire [119:0] write_pc;
  wire [127:0] write_instr;
  wire [3:0]   write_valid;
  wire [3:0]   write_btb_hit;
  wire [7:0]   write_btb_counter;
  wire [3:0]   write_pred_taken;
  wire [59:0]  write_target;
  wire [3:0]   write_fault;

  // Each part builds its banks in a loop of its own, and the loop of the other part runs
  // no times and adds no name, so the 8 KB part keeps every name of its netlist.
  localparam BANKS_16K = (CACHE_KB == 16) ? 2 : 0;
  localparam BANKS_8K  = 2 - BANKS_16K;

  genvar b;
  generate
    for (b = 0; b < BANKS_8K; b = b + 1) begin : bank
      localparam [0:0] BANK = b;
      wire         hit;
      wire         error;
      wire         beat_write;
      wire [127:0] row;
      wire         btb_hit;
      wire [1:0]   btb_counter;
      wire         btb_slot;
      wire [14:0]  btb_target;
      wire [29:0]  pc;

      assign pc = f1_pc[30*b +: 30];

      ifu_fe_cache_bank #(
        .BANK (BANK)
      ) u_cache (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .f0_read         (f0_read[b]),
        .f0_set          (f0_index[8*b + 3 +: 5]),
        .f1_live         (f1_live[b]),
        .f1_thread       (f1_thread[2*b +: 2]),
        .f1_line         (pc[29:5]),
        .f1_beat         (pc[3:2]),
        .hit             (hit),
        .error           (error),
        .beat_write      (beat_write),
        .row             (row),
        .beat_valid      (beat_valid),
        .beat_bank       (beat_bank),
        .beat_line       (beat_line),
        .beat_number     (beat_number),
        .beat_data       (beat_data),
        .beat_error      (beat_error),
        .request_load    (request_load[b]),
        .request_held    (request_held[b]),
        .request_pending (request_pending[b]),
        .miss_line       (miss_line[26*b +: 26]),
        .tag_write       (tag_write[b]),
        .wake            (wake[b]),
        .thread_en       (thread_en),
        .flush           (flush_hit),
        .mbist_en        (mbist_en),
        .mbist_ce        (mbist_ce),
        .mbist_we        (mbist_we),
        .mbist_addr      (mbist_addr),
        .mbist_data      (mbist_data),
        .mbist_expect    (mbist_expect),
        .mbist_fail_data (mbist_fail[b]),
        .mbist_fail_tag  (mbist_fail[2 + b])
      );

      ifu_fe_btb u_btb (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .f0_read      (f0_read[b]),
        .f0_valid     (f0_valid[b]),
        .f0_index     (f0_index[8*b +: 8]),
        .no_predict   (no_predict),
        .train_valid  (train_valid & (train_bank == BANK)),
        .train_index  (train_index),
        .train_entry  (train_entry),
        .f1_thread    (f1_thread[2*b +: 2]),
        .f1_tag       (pc[21:10]),
        .f1_slot      (pc[0]),
        .hit          (btb_hit),
        .counter      (btb_counter),
        .slot         (btb_slot),
        .target       (btb_target),
        .mbist_en     (mbist_en),
        .mbist_ce     (mbist_ce),
        .mbist_we     (mbist_we),
        .mbist_addr   (mbist_addr),
        .mbist_data   (mbist_data),
        .mbist_expect (mbist_expect),
        .mbist_fail   (mbist_fail[4 + b])
      );

      ifu_fe_align #(
        .BANK (BANK)
      ) u_align (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .f1_live           (f1_live[b]),
        .f1_thread         (f1_thread[2*b +: 2]),
        .f1_pc             (pc),
        .cancel            (beat_write),
        .hit               (hit),
        .error             (error),
        .btb_hit           (btb_hit),
        .btb_counter       (btb_counter),
        .btb_slot          (btb_slot),
        .btb_target        (btb_target),
        .pc_write          (pc_write[b]),
        .wait_set          (wait_set[b]),
        .halt_set          (halt_set[b]),
        .next_pc           (next_pc[30*b +: 30]),
        .row               (row),
        .entry_valid       (write_valid[2*b +: 2]),
        .entry_thread      (write_thread[4*b +: 4]),
        .entry_pc          (write_pc[60*b +: 60]),
        .entry_instr       (write_instr[64*b +: 64]),
        .entry_btb_hit     (write_btb_hit[2*b +: 2]),
        .entry_btb_counter (write_btb_counter[4*b +: 4]),
        .entry_pred_taken  (write_pred_taken[2*b +: 2]),
        .entry_target      (write_target[30*b +: 30]),
        .entry_fault       (write_fault[2*b +: 2])
      );
    end

    for (b = 0; b < BANKS_16K; b = b + 1) begin : bank_16k
      localparam [0:0] BANK = b;
      wire         hit;
      wire         error;
      wire         beat_write;
      wire [127:0] row;
      wire         btb_hit;
      wire [1:0]   btb_counter;
      wire         btb_slot;
      wire [14:0]  btb_target;
      wire [29:0]  pc;

      assign pc = f1_pc[30*b +: 30];

      ifu_fe_cache_ways #(
        .BANK (BANK)
      ) u_cache (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .f0_read         (f0_read[b]),
        .f0_set          ({f0_set_top[b], f0_index[8*b + 3 +: 5]}),
        .f1_live         (f1_live[b]),
        .f1_thread       (f1_thread[2*b +: 2]),
        .f1_line         (pc[29:5]),
        .f1_beat         (pc[3:2]),
        .hit             (hit),
        .error           (error),
        .beat_write      (beat_write),
        .row             (row),
        .beat_valid      (beat_valid),
        .beat_bank       (beat_bank),
        .beat_line       (beat_line),
        .beat_number     (beat_number),
        .beat_data       (beat_data),
        .beat_error      (beat_error),
        .request_load    (request_load[b]),
        .request_held    (request_held[b]),
        .request_pending (request_pending[b]),
        .miss_line       (miss_line[26*b +: 26]),
        .tag_write       (tag_write[b]),
        .wake            (wake[b]),
        .thread_en       (thread_en),
        .flush           (flush_hit),
        .mbist_en        (mbist_en),
        .mbist_ce        (mbist_ce),
        .mbist_we        (mbist_we),
        .mbist_addr      (mbist_addr),
        .mbist_data      (mbist_data),
        .mbist_expect    (mbist_expect),
        .mbist_fail_data ({mbist_fail[6 + b], mbist_fail[b]}),
        .mbist_fail_tag  ({mbist_fail[8 + b], mbist_fail[2 + b]})
      );

      ifu_fe_btb u_btb (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .f0_read      (f0_read[b]),
        .f0_valid     (f0_valid[b]),
        .f0_index     (f0_index[8*b +: 8]),
        .no_predict   (no_predict),
        .train_valid  (train_valid & (train_bank == BANK)),
        .train_index  (train_index),
        .train_entry  (train_entry),
        .f1_thread    (f1_thread[2*b +: 2]),
        .f1_tag       (pc[21:10]),
        .f1_slot      (pc[0]),
        .hit          (btb_hit),
        .counter      (btb_counter),
        .slot         (btb_slot),
        .target       (btb_target),
        .mbist_en     (mbist_en),
        .mbist_ce     (mbist_ce),
        .mbist_we     (mbist_we),
        .mbist_addr   (mbist_addr),
        .mbist_data   (mbist_data),
        .mbist_expect (mbist_expect),
        .mbist_fail   (mbist_fail[4 + b])
      );

      ifu_fe_align #(
        .BANK (BANK)
      ) u_align (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .f1_live           (f1_live[b]),
        .f1_thread         (f1_thread[2*b +: 2]),
        .f1_pc             (pc),
        .cancel            (beat_write),
        .hit               (hit),
        .error             (error),
        .btb_hit           (btb_hit),
        .btb_counter       (btb_counter),
        .btb_slot          (btb_slot),
        .btb_target        (btb_target),
        .pc_write          (pc_write[b]),
        .wait_set          (wait_set[b]),
        .halt_set          (halt_set[b]),
        .next_pc           (next_pc[30*b +: 30]),
        .row               (row),
        .entry_valid       (write_valid[2*b +: 2]),
        .entry_thread      (write_thread[4*b +: 4]),
        .entry_pc          (write_pc[60*b +: 60]),
        .entry_instr       (write_instr[64*b +: 64]),
        .entry_btb_hit     (write_btb_hit[2*b +: 2]),
        .entry_btb_counter (write_btb_counter[4*b +: 4]),
        .entry_pred_taken  (write_pred_taken[2*b +: 2]),
        .entry_target      (write_target[30*b +: 30]),
        .entry_fault       (write_fault[2*b +: 2])
      );
    end
  endgenerate

  // FETCH QUEUE
  ifu_fe_fetch_queue u_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_thread      (write_thread),
    .write_pc          (write_pc),
    .write_instr       (write_instr),
    .write_btb_hit     (write_btb_hit),
    .write_btb_counter (write_btb_counter),
    .write_pred_taken  (write_pred_taken),
    .write_target      (write_target),
    .write_fault       (write_fault),
    .flush_valid       (flush_valid),
    .flush_thread      (flush_thread),
    .live_count        (live_count),
    .live_count_next   (live_count_next),
    .occupancy_next    (occupancy_next),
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

endmodule
