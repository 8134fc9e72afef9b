// Fetch group and next PC in F1, and instruction extraction in F2, for one bank.
module ifu_fe_align #(
  parameter [0:0] BANK = 1'b0
) (
  input              clk,
  input              rst_n,
  input              scan_en,

  // F1 GROUP
  input              f1_live,
  input      [1:0]   f1_thread,
  input      [29:0]  f1_pc,
  input              cancel,
  input              hit,
  input              error,
  input              btb_hit,
  input      [1:0]   btb_counter,
  input              btb_slot,
  input      [14:0]  btb_target,
  output             pc_write,
  output             wait_set,
  output             halt_set,
  output     [29:0]  next_pc,

  // F2 EXTRACTION
  input      [127:0] row,
  output     [1:0]   entry_valid,
  output     [3:0]   entry_thread,
  output     [59:0]  entry_pc,
  output     [63:0]  entry_instr,
  output     [1:0]   entry_btb_hit,
  output     [3:0]   entry_btb_counter,
  output     [1:0]   entry_pred_taken,
  output     [29:0]  entry_target,
  output     [1:0]   entry_fault
);

  // F1 GROUP
  // The group runs to the end of the aligned pair, or ends at a predicted taken slot 0.
  wire        lookup;
  wire        taken;
  wire        pair;
  wire [28:0] pair_next;

  assign lookup    = f1_live & !cancel;
  assign taken     = btb_hit & btb_counter[1];
  assign pair      = !f1_pc[0] & !(taken & !btb_slot);
  assign pair_next = f1_pc[29:1] + 29'd1;
  assign next_pc   = taken ? {f1_pc[29:15], btb_target} : {pair_next, 1'b0};
  assign pc_write  = lookup & hit & !error;
  assign wait_set  = lookup & !hit;
  assign halt_set  = lookup & hit & error;

  // F2 REGISTERS
  reg        f2_valid;
  reg [1:0]  f2_thread;
  reg [28:0] f2_pc_bits;                  // F2 PC without the bank bit
  reg        f2_pair;
  reg        f2_fault;
  reg        f2_btb_hit;
  reg [1:0]  f2_counter;
  reg        f2_taken;
  reg        f2_slot;
  reg [14:0] f2_target;

  always @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= lookup & hit;
    end
  end

  wire f2_clock;

  ifu_clock_gate u_f2_gate (
    .clk         (clk),
    .enable      (f1_live),
    .test_enable (scan_en),
    .gclk        (f2_clock)
  );

  // A line with the error mark yields a single fault entry without prediction.
  always @(posedge f2_clock) begin
    f2_thread  <= f1_thread;
    f2_pc_bits <= {f1_pc[29:5], f1_pc[3:0]};
    f2_pair    <= pair & !error;
    f2_fault   <= error;
    f2_btb_hit <= btb_hit & !error;
    f2_counter <= btb_counter & {2{btb_hit}};
    f2_taken   <= taken & !error;
    f2_slot    <= btb_slot;
    f2_target  <= btb_target;
  end

  // F2 EXTRACTION
  // A group of a thread that is flushed now is still written, as a dead entry.
  wire [29:0] f2_pc;
  wire [31:0] first_word;
  wire [31:0] second_word;
  wire        first_at_slot;
  wire        second_at_slot;

  assign f2_pc          = {f2_pc_bits[28:4], BANK, f2_pc_bits[3:0]};
  assign first_word     = row[{f2_pc[1:0], 5'b00000} +: 32];
  assign second_word    = row[{f2_pc[1], 6'b100000} +: 32];
  assign first_at_slot  = f2_btb_hit & (f2_slot == f2_pc[0]);
  assign second_at_slot = f2_btb_hit & f2_slot;

  assign entry_valid       = {f2_valid & f2_pair, f2_valid};
  assign entry_thread      = {f2_thread, f2_thread};
  assign entry_pc          = {f2_pc[29:1], 1'b1, f2_pc};
  assign entry_instr       = {second_word, first_word};
  assign entry_btb_hit     = {second_at_slot, first_at_slot};
  assign entry_btb_counter = {f2_counter & {2{second_at_slot}}, f2_counter & {2{first_at_slot}}};
  assign entry_pred_taken  = {second_at_slot & f2_taken, first_at_slot & f2_taken};
  assign entry_target      = {f2_target & {15{second_at_slot & f2_taken}}, f2_target & {15{first_at_slot & f2_taken}}};
  assign entry_fault       = {1'b0, f2_fault};

endmodule
