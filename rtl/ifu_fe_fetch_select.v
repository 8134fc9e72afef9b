// Fetch select, per-thread fetch state and the F1 stage registers.
module ifu_fe_fetch_select #(
  parameter WINDOW_DEPTH = 8
) (
  input              clk,
  input              rst_n,
  input              scan_en,

  // THREAD CONTROL
  input      [3:0]   thread_en,
  input      [15:0]  win_count,
  input              mbist_active,
  input      [3:0]   flush_hit,
  input      [29:0]  flush_pc,

  // FETCH QUEUE STATE
  input      [19:0]  live_count,
  input      [19:0]  live_count_next,
  input      [4:0]   occupancy_next,

  // BANK STATE
  input      [1:0]   tag_write,
  input      [1:0]   wake,                // the bank's waiting threads fetch again

  // F0
  output     [1:0]   f0_read,
  output     [1:0]   f0_valid,
  output     [15:0]  f0_index,
  output     [1:0]   f0_set_top,          // PC bit 10, the top set bit of a 16 KB part bank

  // F1
  output     [1:0]   f1_live,
  output reg [3:0]   f1_thread,
  output     [59:0]  f1_pc,
  input      [1:0]   pc_write,
  input      [1:0]   wait_set,
  input      [1:0]   halt_set,
  input      [59:0]  next_pc,

  // verilator lint_off MULTIDRIVEN
  // Each thread's PC is loaded through a clock gate of its own.
  output reg [119:0] thread_pc
  // verilator lint_on MULTIDRIVEN
);

  localparam [5:0]   WINDOW_LIMIT = WINDOW_DEPTH;
  localparam [119:0] RESET_PC     = {30'h0c30, 30'h0820, 30'h0410, 30'h0000};

  reg [1:0]  f1_valid;
  reg [3:0]  waiting;
  reg [3:0]  halted;
  reg [15:0] credit_limit;                // largest window count that leaves room to fetch
  reg [3:0]  credit_open;                 // the limit is not negative
  reg [57:0] f1_pc_bits;                  // F1 PCs without the bank bit
  reg [4:0]  room;                        // queue entries not yet spoken for by F2
  reg [5:0]  ahead;                       // rank order of each thread pair, lower first
  reg [1:0]  pointer;                     // tie order starts at this thread

  wire [3:0] in_f1;                       // selected in the previous cycle

  assign f1_pc     = {f1_pc_bits[57:33], 1'b1, f1_pc_bits[32:29], f1_pc_bits[28:4], 1'b0, f1_pc_bits[3:0]};

  // F1 GROUP SIZES
  // A group in F1 counts as its full size, since the prediction that may cut it is not
  // known until the end of F1.
  wire [1:0] f1_size0;
  wire [1:0] f1_size1;
  wire [2:0] f1_count;

  assign f1_size0 = f1_valid[0] ? (f1_pc[0] ? 2'd1 : 2'd2) : 2'd0;
  assign f1_size1 = f1_valid[1] ? (f1_pc[30] ? 2'd1 : 2'd2) : 2'd0;
  assign f1_count = {1'b0, f1_size0} + {1'b0, f1_size1};

  // PER THREAD
  // The flushed thread takes flush_pc, ranks first and counts as empty in the flush cycle.
  wire [115:0] effective_bits;            // PCs without the bank bit
  wire [3:0]   thread_bank;
  wire [3:0]   eligible;
  wire [119:0] thread_pc_next;
  wire [3:0]   waiting_next;
  wire [3:0]   halted_next;
  wire [15:0]  credit_limit_next;
  wire [3:0]   credit_open_next;
  wire [23:0]  rank_key;

  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : thread
      localparam [1:0] THREAD = t;
      wire [29:0] pc_now;
      wire        credit;
      wire        from_bank0;
      wire        from_bank1;
      wire        woken;
      wire        wait_new;
      wire        halt_new;
      wire [1:0]  size0;
      wire [1:0]  size1;
      wire [4:0]  room_left;

      assign pc_now = flush_hit[t] ? flush_pc : thread_pc[30*t +: 30];
      assign credit = credit_open[t] & (win_count[4*t +: 4] <= credit_limit[4*t +: 4]);

      assign effective_bits[29*t +: 29] = {pc_now[29:5], pc_now[3:0]};
      assign thread_bank[t]             = pc_now[4];
      assign in_f1[t]                   = (f1_valid[0] & (f1_thread[1:0] == THREAD)) | (f1_valid[1] & (f1_thread[3:2] == THREAD));
      assign eligible[t]                = thread_en[t] & !mbist_active & (flush_hit[t] | (!waiting[t] & !halted[t] & !in_f1[t] & credit));

      // PC, WAIT AND HALT
      assign from_bank0 = pc_write[0] & (f1_thread[1:0] == THREAD);
      assign from_bank1 = pc_write[1] & (f1_thread[3:2] == THREAD);
      assign woken      = wake[thread_pc[30*t + 4]];
      assign wait_new   = (wait_set[0] & (f1_thread[1:0] == THREAD)) | (wait_set[1] & (f1_thread[3:2] == THREAD));
      assign halt_new   = (halt_set[0] & (f1_thread[1:0] == THREAD)) | (halt_set[1] & (f1_thread[3:2] == THREAD));

      assign thread_pc_next[30*t +: 30] = flush_hit[t] ? flush_pc : (from_bank0 ? next_pc[29:0] : (from_bank1 ? next_pc[59:30] : thread_pc[30*t +: 30]));

      // A miss in a cycle in which its bank wakes its waiting threads fetches again at once.
      assign waiting_next[t] = !flush_hit[t] & !woken & (waiting[t] | wait_new);
      assign halted_next[t]  = !flush_hit[t] & (halted[t] | halt_new);

      // CREDIT FOR THE NEXT CYCLE
      // The window may hold at most WINDOW_DEPTH minus the live queue entries, the group
      // now in F1 (in F2 next cycle) and the two that a new group brings.
      assign size0     = (f1_thread[1:0] == THREAD) ? f1_size0 : 2'd0;
      assign size1     = (f1_thread[3:2] == THREAD) ? f1_size1 : 2'd0;
      assign room_left = WINDOW_LIMIT[4:0] - 5'd2 - live_count_next[5*t +: 5] - {3'b000, size0} - {3'b000, size1};

      assign credit_limit_next[4*t +: 4] = room_left[3:0];
      assign credit_open_next[t]         = !room_left[4];

      // RANK KEY FOR THE NEXT CYCLE
      assign rank_key[6*t +: 6] = flush_hit[t] ? 6'd0 : ({1'b0, live_count[5*t +: 5]} + {2'b00, win_count[4*t +: 4]});

      // PC REGISTER
      wire pc_clock;

      // Early superset of the PC load from flops only, since the next PC follows the tag compare.
      ifu_clock_gate u_pc_gate (
        .clk         (clk),
        .enable      (!rst_n | flush_hit[t] | in_f1[t]),
        .test_enable (scan_en),
        .gclk        (pc_clock)
      );

      always @(posedge pc_clock) begin
        if (!rst_n) begin
          thread_pc[30*t +: 30] <= RESET_PC[30*t +: 30];
        end else begin
          thread_pc[30*t +: 30] <= thread_pc_next[30*t +: 30];
        end
      end
    end
  endgenerate

  // RANK ORDER
  // The order is registered a cycle ahead from this cycle's counts, to keep F0 short. Ties
  // go to the thread nearest after the pointer, which moves on by one every cycle.
  wire [1:0]  pointer_next;
  wire [5:0]  ahead_next;
  wire [15:0] ahead_now;                  // ahead_now[4i+j]: thread i ranks before j

  assign pointer_next = pointer + 2'd1;

  genvar i;
  genvar j;
  generate
    for (i = 0; i < 4; i = i + 1) begin : rank_row
      for (j = 0; j < 4; j = j + 1) begin : rank_column
        if (i == j) begin : same
          assign ahead_now[4*i + j] = 1'b1;
        end else if (i < j) begin : upper
          localparam       PAIR   = i * (7 - i) / 2 + j - i - 1;
          localparam [1:0] FIRST  = i;
          localparam [1:0] SECOND = j;
          wire [5:0] key_first;
          wire [5:0] key_second;
          wire [1:0] turn_first;
          wire [1:0] turn_second;

          assign key_first   = rank_key[6*i +: 6];
          assign key_second  = rank_key[6*j +: 6];
          assign turn_first  = FIRST - pointer_next;
          assign turn_second = SECOND - pointer_next;

          assign ahead_next[PAIR] = (key_first < key_second) | ((key_first == key_second) & (turn_first < turn_second));
          assign ahead_now[4*i + j] = flush_hit[i] | (!flush_hit[j] & ahead[PAIR]);
        end else begin : lower
          localparam PAIR = j * (7 - j) / 2 + i - j - 1;
          assign ahead_now[4*i + j] = flush_hit[i] | (!flush_hit[j] & !ahead[PAIR]);
        end
      end
    end
  endgenerate

  // BEST THREAD OF EACH BANK
  wire [3:0] candidate0;
  wire [3:0] candidate1;
  wire [3:0] best0;
  wire [3:0] best1;
  wire [3:0] beats_best1;

  assign candidate0 = eligible & ~thread_bank;
  assign candidate1 = eligible & thread_bank;

  generate
    for (t = 0; t < 4; t = t + 1) begin : best
      assign best0[t]       = candidate0[t] & (&(~candidate0 | ahead_now[4*t +: 4]));
      assign best1[t]       = candidate1[t] & (&(~candidate1 | ahead_now[4*t +: 4]));
      assign beats_best1[t] = |(best1 & ahead_now[4*t +: 4]);
    end
  endgenerate

  // QUEUE RULE
  // Only the second group is ever refused. Room less the F1 groups gains the two entries
  // that leave each cycle (fewer only when the queue is almost empty) and loses two per
  // new group, and a second group needs four, so it never falls below two and one group
  // always fits. With room for one, the better ranked of the two bank winners fetches.
  wire       allow_two;
  wire       any0;
  wire       any1;
  wire       bank0_first;
  wire [1:0] pick;

  assign allow_two   = {1'b0, room} >= ({3'b000, f1_count} + 6'd4);
  assign any0        = |candidate0;
  assign any1        = |candidate1;
  assign bank0_first = |(best0 & beats_best1);
  assign pick[0]     = any0 & (allow_two | !any1 | bank0_first);
  assign pick[1]     = any1 & (allow_two | !any0 | !bank0_first);

  // A tag write takes the bank's tag macro, so that bank's pick is dropped and fetches again.
  // The macros are read for any candidate of the bank, ahead of the queue rule, to keep
  // the rule off their enable path.
  assign f0_valid = pick & ~tag_write;
  assign f0_read  = {any1, any0};

  // F0 ADDRESSES
  wire [28:0] pick_pc0;                   // PC bits 29:5 and 3:0
  wire [28:0] pick_pc1;
  wire [1:0]  pick_thread0;
  wire [1:0]  pick_thread1;

  assign pick_pc0 = ({29{best0[0]}} & effective_bits[28:0]) | ({29{best0[1]}} & effective_bits[57:29]) | ({29{best0[2]}} & effective_bits[86:58]) | ({29{best0[3]}} & effective_bits[115:87]);
  assign pick_pc1 = ({29{best1[0]}} & effective_bits[28:0]) | ({29{best1[1]}} & effective_bits[57:29]) | ({29{best1[2]}} & effective_bits[86:58]) | ({29{best1[3]}} & effective_bits[115:87]);
  assign pick_thread0 = {best0[3] | best0[2], best0[3] | best0[1]};
  assign pick_thread1 = {best1[3] | best1[2], best1[3] | best1[1]};

  assign f0_index   = {pick_pc1[8:4], pick_pc1[3:1], pick_pc0[8:4], pick_pc0[3:1]};
  assign f0_set_top = {pick_pc1[9], pick_pc0[9]};

  // F1 LIVE
  // The flushed thread's F1 group is dropped.
  assign f1_live[0] = f1_valid[0] & !flush_hit[f1_thread[1:0]];
  assign f1_live[1] = f1_valid[1] & !flush_hit[f1_thread[3:2]];

  // REGISTERS
  wire [4:0] room_next;

  assign room_next = 5'd16 - occupancy_next - {2'b00, f1_count};

  always @(posedge clk) begin
    if (!rst_n) begin
      waiting       <= 4'd0;
      halted        <= 4'd0;
      f1_valid      <= 2'd0;
      f1_thread     <= 4'd0;
      credit_limit  <= {4{WINDOW_LIMIT[3:0] - 4'd2}};
      credit_open   <= 4'b1111;
      room          <= 5'd16;
      ahead         <= 6'b111111;
      pointer       <= 2'd0;
    end else begin
      waiting       <= waiting_next;
      halted        <= halted_next;
      f1_valid      <= f0_valid;
      f1_thread     <= {pick_thread1, pick_thread0};
      credit_limit  <= credit_limit_next;
      credit_open   <= credit_open_next;
      room          <= room_next;
      ahead         <= ahead_next;
      pointer       <= pointer_next;
    end
  end

  // The bank bit of an F1 PC is the bank's own number and is not stored.
  always @(posedge clk) begin
    f1_pc_bits <= {pick_pc1, pick_pc0};
  end

endmodule
