// Branch target buffer of one cache bank.
module ifu_fe_btb (
  input         clk,
  input         rst_n,
  input         scan_en,

  // F0 LOOKUP
  input         f0_read,
  input         f0_valid,
  input  [7:0]  f0_index,
  input         no_predict,

  // TRAINING
  input         train_valid,
  input  [7:0]  train_index,
  input  [31:0] train_entry,

  // F1 COMPARE
  input  [1:0]  f1_thread,
  input  [11:0] f1_tag,
  input         f1_slot,
  output        hit,
  output [1:0]  counter,
  output        slot,
  output [14:0] target,

  // MBIST
  input         mbist_en,
  input         mbist_ce,
  input         mbist_we,
  input  [7:0]  mbist_addr,
  input         mbist_data,
  input         mbist_expect,
  output        mbist_fail
);

  reg         lookup_done;
  reg  [7:0]  lookup_index;               // F1 index, kept here to split the fanout of the F1 PC
  wire [31:0] entry;
  wire [255:0] valid;

  // MACRO
  // A training write takes the macro port, so a lookup in the same cycle is not done.
  wire       macro_ce;
  wire [7:0] macro_addr;

  assign macro_ce   = train_valid | f0_read;
  assign macro_addr = train_valid ? train_index : f0_index;

  ifu_sram_256x32 u_targets (
    .clk          (clk),
    .ce           (macro_ce),
    .we           (train_valid),
    .addr         (macro_addr),
    .wdata        (train_entry),
    .rdata        (entry),
    .mbist_en     (mbist_en),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_expect (mbist_expect),
    .mbist_fail   (mbist_fail)
  );

  // A lookup that starts while prediction is off is not done, so its fetch
  // sees no hit.
  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_done <= 1'b0;
    end else begin
      lookup_done <= f0_valid & !train_valid & !no_predict;
    end
  end

  always @(posedge clk) begin
    lookup_index <= f0_index;
  end

  // VALID BITS
  // Eight groups of 32, each on its own clock gate, opened by a training write into the
  // group and throughout reset.
  genvar group;
  generate
    for (group = 0; group < 8; group = group + 1) begin : valid_group
      localparam [2:0] GROUP = group;
      wire        write;
      wire        group_clock;
      reg  [31:0] bits;

      assign write = train_valid & (train_index[7:5] == GROUP);

      ifu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | !rst_n),
        .test_enable (scan_en),
        .gclk        (group_clock)
      );

      always @(posedge group_clock) begin
        if (!rst_n) begin
          bits <= 32'd0;
        end else begin
          bits <= bits | ({32{write}} & (32'd1 << train_index[4:0]));
        end
      end

      assign valid[32*group +: 32] = bits;
    end
  endgenerate

  // F1 COMPARE
  // Entry fields: thread 31:30, counter 29:28, slot 27, tag 26:15, target 14:0.
  assign hit     = lookup_done & valid[lookup_index] & (entry[31:30] == f1_thread) & (entry[26:15] == f1_tag) & (entry[27] | !f1_slot);
  assign counter = entry[29:28];
  assign slot    = entry[27];
  assign target  = entry[14:0];

endmodule
