// Shared fetch queue between F2 and the two decoders.
module ifu_fe_fetch_queue (
  input              clk,
  input              rst_n,
  input              scan_en,

  // F2 WRITES
  input      [3:0]   write_valid,
  input      [7:0]   write_thread,
  input      [119:0] write_pc,
  input      [127:0] write_instr,
  input      [3:0]   write_btb_hit,
  input      [7:0]   write_btb_counter,
  input      [3:0]   write_pred_taken,
  input      [59:0]  write_target,
  input      [3:0]   write_fault,

  // FLUSH
  input              flush_valid,
  input      [1:0]   flush_thread,

  // OCCUPANCY
  output reg [19:0]  live_count,
  output     [19:0]  live_count_next,
  output     [4:0]   occupancy_next,

  // DECODE
  output             dec0_valid,
  output     [1:0]   dec0_thread,
  output     [29:0]  dec0_pc,
  output     [31:0]  dec0_instr,
  output             dec0_btb_hit,
  output     [1:0]   dec0_btb_counter,
  output             dec0_pred_taken,
  output     [29:0]  dec0_pred_target,
  output             dec0_fault,
  output             dec1_valid,
  output     [1:0]   dec1_thread,
  output     [29:0]  dec1_pc,
  output     [31:0]  dec1_instr,
  output             dec1_btb_hit,
  output     [1:0]   dec1_btb_counter,
  output             dec1_pred_taken,
  output     [29:0]  dec1_pred_target,
  output             dec1_fault
);

  // Entry word: fault 83, target 82:68, pred_taken 67, counter 66:65, btb_hit 64,
  // instr 63:32, pc 31:2, thread 1:0. The target keeps bits 14:0 only, because the upper
  // bits are those of the entry's own PC.
  localparam WORD = 84;

  reg [15:0] head;                        // one-hot
  reg [15:0] tail;                        // one-hot
  reg [4:0]  count;
  reg [15:0] live;

  // SOURCE WORDS
  // Sources in order: bank 0 first and second, bank 1 first and second.
  wire [4*WORD-1:0] source_word;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : source
      assign source_word[WORD*s +: WORD] = {write_fault[s], write_target[15*s +: 15], write_pred_taken[s], write_btb_counter[2*s +: 2], write_btb_hit[s], write_instr[32*s +: 32], write_pc[30*s +: 30], write_thread[2*s +: 2]};
    end
  endgenerate

  // WRITE POSITIONS
  // One-hot positions, each the tail rotated by the number of entries written before it.
  wire [1:0]  bank0_written;
  wire [2:0]  written;
  wire [15:0] position0;
  wire [15:0] position1;
  wire [15:0] position2;
  wire [15:0] position3;
  wire [15:0] tail_next;
  wire [3:0]  dead;                       // source of the thread flushed now

  assign bank0_written = {1'b0, write_valid[0]} + {1'b0, write_valid[1]};
  assign written       = {1'b0, bank0_written} + {2'b00, write_valid[2]} + {2'b00, write_valid[3]};
  assign position0     = tail;
  assign position1     = {tail[14:0], tail[15]};
  assign position2     = write_valid[1] ? {tail[13:0], tail[15:14]} : (write_valid[0] ? position1 : tail);
  assign position3     = {position2[14:0], position2[15]};

  assign tail_next = write_valid[3] ? {position2[13:0], position2[15:14]} : (write_valid[2] ? position3 : position2);

  genvar d;
  generate
    for (d = 0; d < 4; d = d + 1) begin : source_flush
      assign dead[d] = flush_valid & (write_thread[2*d +: 2] == flush_thread);
    end
  endgenerate

  // ENTRIES
  wire [16*WORD-1:0] entry_word;
  wire [15:0]        live_next;
  wire [15:0]        kept;                // live and not of the thread flushed now

  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : entry
      wire [3:0]      select;
      wire            write;
      wire            entry_clock;
      wire [WORD-1:0] word_in;
      reg  [WORD-1:0] word;

      assign select  = write_valid & {position3[e], position2[e], position1[e], position0[e]};
      assign write   = |select;
      assign word_in = ({WORD{select[0]}} & source_word[0 +: WORD]) | ({WORD{select[1]}} & source_word[WORD +: WORD]) | ({WORD{select[2]}} & source_word[2*WORD +: WORD]) | ({WORD{select[3]}} & source_word[3*WORD +: WORD]);

      ifu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      always @(posedge entry_clock) begin
        word <= word_in;
      end

      // Entries of the flushed thread stay in place and leave the head as dead entries.
      // A group that F2 writes in the flush cycle of its own thread enters as dead.
      assign kept[e]      = live[e] & !(flush_valid & (word[1:0] == flush_thread));
      assign live_next[e] = write ? |(select & ~dead) : kept[e];

      assign entry_word[WORD*e +: WORD] = word;
    end
  endgenerate

  // HEAD
  // The two oldest entries leave in every cycle, because decode never stalls. The head is
  // one-hot so that the read is a plain AND-OR of the entries.
  wire [15:0]     second;
  wire [WORD-1:0] oldest;
  wire [WORD-1:0] next_oldest;
  wire            present0;
  wire            present1;
  wire            leave0;
  wire            leave1;
  wire [1:0]      popped;
  wire [15:0]     head_next;

  assign second = {head[14:0], head[15]};

  genvar r;
  genvar c;
  generate
    for (r = 0; r < WORD; r = r + 1) begin : read_bit
      wire [15:0] column;

      for (c = 0; c < 16; c = c + 1) begin : column_bit
        assign column[c] = entry_word[WORD*c + r];
      end

      assign oldest[r]      = |(column & head);
      assign next_oldest[r] = |(column & second);
    end
  endgenerate

  assign present0  = (count != 5'd0);
  assign present1  = (count > 5'd1);
  assign leave0    = present0 & (|(live & head));
  assign leave1    = present1 & (|(live & second));
  assign popped    = {1'b0, present0} + {1'b0, present1};
  assign head_next = present1 ? {head[13:0], head[15:14]} : (present0 ? second : head);

  assign occupancy_next = count + {2'b00, written} - {3'b000, popped};

  always @(posedge clk) begin
    if (!rst_n) begin
      head  <= 16'd1;
      tail  <= 16'd1;
      count <= 5'd0;
      live  <= 16'd0;
    end else begin
      head  <= head_next;
      tail  <= tail_next;
      count <= occupancy_next;
      live  <= live_next;
    end
  end

  // LIVE ENTRIES PER THREAD
  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : thread
      localparam [1:0] THREAD = t;
      wire [2:0] arrived;
      wire [1:0] departed;

      assign arrived  = {2'b00, write_valid[0] & (write_thread[1:0] == THREAD)} + {2'b00, write_valid[1] & (write_thread[3:2] == THREAD)} + {2'b00, write_valid[2] & (write_thread[5:4] == THREAD)} + {2'b00, write_valid[3] & (write_thread[7:6] == THREAD)};
      assign departed = {1'b0, leave0 & (oldest[1:0] == THREAD)} + {1'b0, leave1 & (next_oldest[1:0] == THREAD)};

      assign live_count_next[5*t +: 5] = (flush_valid & (flush_thread == THREAD)) ? 5'd0 : live_count[5*t +: 5] + {2'b00, arrived} - {3'b000, departed};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      live_count <= 20'd0;
    end else begin
      live_count <= live_count_next;
    end
  end

  // DECODE OUTPUTS
  assign dec0_valid       = present0 & (|(kept & head));
  assign dec0_thread      = oldest[1:0];
  assign dec0_pc          = oldest[31:2];
  assign dec0_instr       = oldest[63:32];
  assign dec0_btb_hit     = oldest[64];
  assign dec0_btb_counter = oldest[66:65];
  assign dec0_pred_taken  = oldest[67];
  assign dec0_pred_target = {oldest[31:17] & {15{oldest[67]}}, oldest[82:68]};
  assign dec0_fault       = oldest[83];

  assign dec1_valid       = present1 & (|(kept & second));
  assign dec1_thread      = next_oldest[1:0];
  assign dec1_pc          = next_oldest[31:2];
  assign dec1_instr       = next_oldest[63:32];
  assign dec1_btb_hit     = next_oldest[64];
  assign dec1_btb_counter = next_oldest[66:65];
  assign dec1_pred_taken  = next_oldest[67];
  assign dec1_pred_target = {next_oldest[31:17] & {15{next_oldest[67]}}, next_oldest[82:68]};
  assign dec1_fault       = next_oldest[83];

endmodule
