// Operand read, bypass and issue output registers of one issue slot.
module ifu_be_operand_stage (
  input                      clk,
  input                      rst_n,

  // SELECT
  input  [3:0]               select,          // one-hot thread
  input                      enable,          // the pick is issued
  input  [475:0]             heads,           // thread t at [119t+118:119t]
  input  [3:0]               epochs,

  // FLUSH AND PORT 0 MOVE
  input  [3:0]               flush,           // one bit per thread
  output                     passed,          // the R2 op goes on to the issue register
  input                      move_in,         // take the other slot's R2 op
  input                      move_out,        // the R2 op goes to the other slot
  output [1:0]               r2_thread,
  output                     r2_epoch,
  output [108:0]             r2_payload,
  output [31:0]              r2_rs1,
  output [31:0]              r2_rs2,
  input  [1:0]               other_thread,
  input                      other_epoch,
  input  [108:0]             other_payload,
  input  [31:0]              other_rs1,
  input  [31:0]              other_rs2,

  // REGISTER FILE READ
  output                     read1_enable,
  output                     read2_enable,
  output [1:0]               read_thread,
  output [4:0]               read1_register,
  output [4:0]               read2_register,
  input                      read1_bank,
  input                      read2_bank,
  input  [63:0]              read1_a_data,
  input  [63:0]              read1_b_data,
  input  [63:0]              read2_a_data,
  input  [63:0]              read2_b_data,

  // WRITES FOR THE BYPASS
  input                      write0_enable,
  input  [1:0]               write0_thread,
  input  [4:0]               write0_rd,
  input                      write1_enable,
  input  [1:0]               write1_thread,
  input  [4:0]               write1_rd,
  input  [31:0]              landed0_data,
  input  [31:0]              landed1_data,

  // ISSUE PORT
  output                     issue_valid,
  output [1:0]               issue_thread,
  output                     issue_epoch,
  output [29:0]              issue_pc,
  output [3:0]               issue_class,
  output [3:0]               issue_funct,
  output [4:0]               issue_rd,
  output [31:0]              issue_imm,
  output [31:0]              issue_rs1_data,
  output [31:0]              issue_rs2_data,
  output                     issue_btb_hit,
  output [1:0]               issue_btb_counter,
  output                     issue_pred_taken,
  output [29:0]              issue_pred_target
);

  // Entry fields: rs1 [4:0], rs2 [9:5], rd [14:10], class [18:15],
  // funct [22:19], imm [54:23], pc [84:55], btb hit [85], counter [87:86],
  // predicted taken [88], predicted target [118:89].
  localparam ENTRY_WIDTH   = 119;
  localparam PAYLOAD_WIDTH = ENTRY_WIDTH - 10;

  // SELECT MUX
  reg [ENTRY_WIDTH-1:0] picked_entry;
  reg [1:0]             picked_reads;
  integer t;

  always @(*) begin
    picked_entry = {ENTRY_WIDTH{1'b0}};
    picked_reads = 2'b00;
    for (t = 0; t < 4; t = t + 1) begin
      picked_entry = picked_entry | (heads[t*ENTRY_WIDTH +: ENTRY_WIDTH] & {ENTRY_WIDTH{select[t]}});
      picked_reads = picked_reads | ({|heads[t*ENTRY_WIDTH+5 +: 5], |heads[t*ENTRY_WIDTH +: 5]} & {2{select[t]}});
    end
  end

  wire       picked_valid  = |select;
  wire [1:0] picked_thread = {select[3] | select[2], select[3] | select[1]};
  wire       picked_epoch  = |(epochs & select);

  // R1 REGISTERS
  reg                   r1_valid_q;
  reg [1:0]             r1_reads_q;
  reg [1:0]             r1_thread_q;
  reg                   r1_epoch_q;
  reg [ENTRY_WIDTH-1:0] r1_entry_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      r1_valid_q <= 1'b0;
      r1_reads_q <= 2'b00;
    end else begin
      r1_valid_q <= picked_valid & enable;
      r1_reads_q <= picked_reads;
    end
  end

  always @(posedge clk) begin
    r1_thread_q <= picked_thread;
    r1_epoch_q  <= picked_epoch;
    r1_entry_q  <= picked_entry;
  end

  assign read1_enable   = r1_reads_q[0];
  assign read2_enable   = r1_reads_q[1];
  assign read_thread    = r1_thread_q;
  assign read1_register = r1_entry_q[4:0];
  assign read2_register = r1_entry_q[9:5];

  // OPERAND SOURCE
  // Each source is settled in R1 as a one-hot select for R2 ({landed 1,
  // landed 0, bank B high, bank B low, bank A high, bank A low}). A write that
  // lands at the edge that samples the read wins over the live-value table,
  // because the macro still returns the old row.
  wire       bypass1_0 = write0_enable & (write0_thread == r1_thread_q) & (write0_rd == read1_register);
  wire       bypass1_1 = write1_enable & (write1_thread == r1_thread_q) & (write1_rd == read1_register);
  wire       bypass2_0 = write0_enable & (write0_thread == r1_thread_q) & (write0_rd == read2_register);
  wire       bypass2_1 = write1_enable & (write1_thread == r1_thread_q) & (write1_rd == read2_register);

  wire       macro1 = read1_enable & ~bypass1_0 & ~bypass1_1;
  wire       macro2 = read2_enable & ~bypass2_0 & ~bypass2_1;
  wire       high1  = read1_register[0];
  wire       high2  = read2_register[0];

  wire [5:0] source1 = {bypass1_1 & ~bypass1_0,
                        bypass1_0,
                        macro1 & read1_bank & high1,
                        macro1 & read1_bank & ~high1,
                        macro1 & ~read1_bank & high1,
                        macro1 & ~read1_bank & ~high1};
  wire [5:0] source2 = {bypass2_1 & ~bypass2_0,
                        bypass2_0,
                        macro2 & read2_bank & high2,
                        macro2 & read2_bank & ~high2,
                        macro2 & ~read2_bank & high2,
                        macro2 & ~read2_bank & ~high2};

  // R2 REGISTERS
  // An op of a thread that is flushed in this cycle stops here, so that it cannot reach the
  // port after a second flush of its thread has flipped the cluster's epoch back.
  reg                     r2_valid_q;
  reg [1:0]               r2_thread_q;
  reg                     r2_epoch_q;
  reg [PAYLOAD_WIDTH-1:0] r2_payload_q;
  reg [5:0]               r2_source1_q;
  reg [5:0]               r2_source2_q;

  always @(posedge clk) begin
    if (!rst_n)
      r2_valid_q <= 1'b0;
    else
      r2_valid_q <= r1_valid_q & !flush[r1_thread_q];
  end

  always @(posedge clk) begin
    r2_thread_q  <= r1_thread_q;
    r2_epoch_q   <= r1_epoch_q;
    r2_payload_q <= r1_entry_q[ENTRY_WIDTH-1:10];
    r2_source1_q <= source1;
    r2_source2_q <= source2;
  end

  // OPERAND MUX
  wire [31:0] rs1_value = (read1_a_data[31:0]  & {32{r2_source1_q[0]}}) |
                          (read1_a_data[63:32] & {32{r2_source1_q[1]}}) |
                          (read1_b_data[31:0]  & {32{r2_source1_q[2]}}) |
                          (read1_b_data[63:32] & {32{r2_source1_q[3]}}) |
                          (landed0_data        & {32{r2_source1_q[4]}}) |
                          (landed1_data        & {32{r2_source1_q[5]}});
  wire [31:0] rs2_value = (read2_a_data[31:0]  & {32{r2_source2_q[0]}}) |
                          (read2_a_data[63:32] & {32{r2_source2_q[1]}}) |
                          (read2_b_data[31:0]  & {32{r2_source2_q[2]}}) |
                          (read2_b_data[63:32] & {32{r2_source2_q[3]}}) |
                          (landed0_data        & {32{r2_source2_q[4]}}) |
                          (landed1_data        & {32{r2_source2_q[5]}});

  // R2 OP FOR THE OTHER SLOT
  assign passed     = r2_valid_q & !flush[r2_thread_q];
  assign r2_thread  = r2_thread_q;
  assign r2_epoch   = r2_epoch_q;
  assign r2_payload = r2_payload_q;
  assign r2_rs1     = rs1_value;
  assign r2_rs2     = rs2_value;

  // ISSUE OUTPUT REGISTERS
  // The fields load only with an op and hold otherwise, so the port does not
  // toggle while idle. When a flush drops the port 0 op of a pair, the port 1
  // op moves to port 0, because a single op must be on port 0.
  reg                     issue_valid_q;
  reg [1:0]               issue_thread_q;
  reg                     issue_epoch_q;
  reg [PAYLOAD_WIDTH-1:0] issue_payload_q;
  reg [31:0]              issue_rs1_q;
  reg [31:0]              issue_rs2_q;

  wire load_own = passed & !move_out;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q   <= 1'b0;
      issue_thread_q  <= 2'd0;
      issue_epoch_q   <= 1'b0;
      issue_payload_q <= {PAYLOAD_WIDTH{1'b0}};
      issue_rs1_q     <= 32'd0;
      issue_rs2_q     <= 32'd0;
    end else begin
      issue_valid_q <= load_own | move_in;
      if (load_own) begin
        issue_thread_q  <= r2_thread_q;
        issue_epoch_q   <= r2_epoch_q;
        issue_payload_q <= r2_payload_q;
        issue_rs1_q     <= rs1_value;
        issue_rs2_q     <= rs2_value;
      end else if (move_in) begin
        issue_thread_q  <= other_thread;
        issue_epoch_q   <= other_epoch;
        issue_payload_q <= other_payload;
        issue_rs1_q     <= other_rs1;
        issue_rs2_q     <= other_rs2;
      end
    end
  end

  assign issue_valid       = issue_valid_q;
  assign issue_thread      = issue_thread_q;
  assign issue_epoch       = issue_epoch_q;
  assign issue_rs1_data    = issue_rs1_q;
  assign issue_rs2_data    = issue_rs2_q;
  assign issue_rd          = issue_payload_q[4:0];
  assign issue_class       = issue_payload_q[8:5];
  assign issue_funct       = issue_payload_q[12:9];
  assign issue_imm         = issue_payload_q[44:13];
  assign issue_pc          = issue_payload_q[74:45];
  assign issue_btb_hit     = issue_payload_q[75];
  assign issue_btb_counter = issue_payload_q[77:76];
  assign issue_pred_taken  = issue_payload_q[78];
  assign issue_pred_target = issue_payload_q[108:79];

endmodule
