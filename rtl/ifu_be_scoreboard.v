// Busy bits of the four threads' registers and the operand check of each window head.
module ifu_be_scoreboard (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [3:0]   flush,              // one bit per thread
  input  [59:0]  head_registers,     // {rd, rs2, rs1} of thread t at [15t+14:15t]
  input  [371:0] head_masks,         // {rd, rs2, rs1} masks of thread t at [93t+92:93t]
  input          return0_valid,
  input  [1:0]   return0_thread,
  input  [4:0]   return0_rd,
  input          return1_valid,
  input  [1:0]   return1_thread,
  input  [4:0]   return1_rd,
  input  [3:0]   issued,             // one bit per thread
  output [3:0]   operands_free
);

  // Register 0 wraps to a shift of 31, which leaves an empty mask.
  wire [30:0] return0_mask = 31'd1 << (return0_rd - 5'd1);
  wire [30:0] return1_mask = 31'd1 << (return1_rd - 5'd1);

  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : gen_thread
      // verilator lint_off MULTIDRIVEN
      // Each quarter of the busy bits is loaded through a clock gate of its own.
      reg  [30:0] busy_q;   // bit r-1 for register r
      // verilator lint_on MULTIDRIVEN

      wire [4:0]  rs1      = head_registers[15*t +: 5];
      wire [4:0]  rs2      = head_registers[15*t+5 +: 5];
      wire [4:0]  rd       = head_registers[15*t+10 +: 5];
      wire [30:0] rs1_mask = head_masks[93*t +: 31];
      wire [30:0] rs2_mask = head_masks[93*t+31 +: 31];
      wire [30:0] rd_mask  = head_masks[93*t+62 +: 31];

      // RETURNS OF THIS THREAD
      wire        hit0 = return0_valid & (return0_thread == t);
      wire        hit1 = return1_valid & (return1_thread == t);
      wire [30:0] clear = (return0_mask & {31{hit0}}) | (return1_mask & {31{hit1}});

      // OPERAND CHECK
      // A register whose return sits in the port register counts as free, and
      // the compare runs beside the busy lookup to keep it off the long path.
      wire rs1_free = ~|(busy_q & rs1_mask) | (hit0 & (return0_rd == rs1)) | (hit1 & (return1_rd == rs1));
      wire rs2_free = ~|(busy_q & rs2_mask) | (hit0 & (return0_rd == rs2)) | (hit1 & (return1_rd == rs2));
      wire rd_free  = ~|(busy_q & rd_mask) | (hit0 & (return0_rd == rd)) | (hit1 & (return1_rd == rd));

      assign operands_free[t] = rs1_free & rs2_free & rd_free;

      // BUSY UPDATE
      // A set by the select wins over a return of the same register. Each
      // quarter (registers 1-7, 8-15, 16-23, 24-31) is clocked only when a
      // reset, a flush, an issue or a return can change it.
      wire [30:0] busy_next = (busy_q & ~clear) | (rd_mask & {31{issued[t]}});

      genvar q;
      for (q = 0; q < 4; q = q + 1) begin : gen_quarter
        localparam LOW  = (q == 0) ? 0 : 8 * q - 1;
        localparam HIGH = 8 * q + 6;

        wire set_hit    = issued[t] & (|rd_mask[HIGH:LOW]);
        wire return_hit = (hit0 & (return0_rd[4:3] == q)) | (hit1 & (return1_rd[4:3] == q));
        wire busy_clock;

        ifu_clock_gate u_busy_gate (
          .clk         (clk),
          .enable      (!rst_n | flush[t] | set_hit | return_hit),
          .test_enable (scan_en),
          .gclk        (busy_clock)
        );

        always @(posedge busy_clock) begin
          if (!rst_n || flush[t])
            busy_q[HIGH:LOW] <= {(HIGH - LOW + 1){1'b0}};
          else
            busy_q[HIGH:LOW] <= busy_next[HIGH:LOW];
        end
      end
    end
  endgenerate

endmodule
