// In-order instruction window of one thread.
module ifu_be_window #(
  parameter DEPTH       = 8,
  parameter ENTRY_WIDTH = 119
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input                    flush,
  input                    write0,
  input                    write1,
  input  [ENTRY_WIDTH-1:0] entry0,
  input  [ENTRY_WIDTH-1:0] entry1,
  input  [92:0]            masks0,      // {rd, rs2, rs1} register masks of entry0
  input  [92:0]            masks1,
  input                    pop,
  output [3:0]             count,
  output                   head_valid,
  output [ENTRY_WIDTH-1:0] head,
  output [14:0]            head_registers, // {rd, rs2, rs1}
  output [92:0]            head_masks
);

  // The register fields rs1, rs2 and rd sit in bits 14:0 of every entry.

  // POINTERS AND COUNT
  reg [DEPTH-1:0] write_pointer_q;   // one-hot
  reg [DEPTH-1:0] read_pointer_q;    // one-hot
  reg [3:0]       count_q;

  wire [DEPTH-1:0] write_pointer_next1 = {write_pointer_q[DEPTH-2:0], write_pointer_q[DEPTH-1]};
  wire [DEPTH-1:0] write_pointer_next2 = {write_pointer_q[DEPTH-3:0], write_pointer_q[DEPTH-1:DEPTH-2]};
  wire [DEPTH-1:0] read_pointer_next1  = {read_pointer_q[DEPTH-2:0], read_pointer_q[DEPTH-1]};

  wire [DEPTH-1:0] second_slot = write0 ? write_pointer_next1 : write_pointer_q;
  wire [1:0]       writes      = {1'b0, write0} + {1'b0, write1};

  // Both counts are formed ahead of the select, which only picks one.
  wire [3:0]       count_kept   = count_q + {2'b00, writes};
  wire [3:0]       count_popped = count_kept - 4'd1;

  wire write_pointer_clock;
  wire read_pointer_clock;

  ifu_clock_gate u_write_pointer_gate (
    .clk         (clk),
    .enable      (~rst_n | flush | write0 | write1),
    .test_enable (scan_en),
    .gclk        (write_pointer_clock)
  );

  ifu_clock_gate u_read_pointer_gate (
    .clk         (clk),
    .enable      (~rst_n | flush | pop),
    .test_enable (scan_en),
    .gclk        (read_pointer_clock)
  );

  always @(posedge write_pointer_clock) begin
    if (!rst_n || flush)
      write_pointer_q <= {{(DEPTH-1){1'b0}}, 1'b1};
    else if (writes == 2'd2)
      write_pointer_q <= write_pointer_next2;
    else
      write_pointer_q <= write_pointer_next1;
  end

  always @(posedge read_pointer_clock) begin
    if (!rst_n || flush)
      read_pointer_q <= {{(DEPTH-1){1'b0}}, 1'b1};
    else
      read_pointer_q <= read_pointer_next1;
  end

  always @(posedge clk) begin
    if (!rst_n || flush)
      count_q <= 4'd0;
    else
      count_q <= pop ? count_popped : count_kept;
  end

  assign count = count_q;

  // ENTRY STORAGE
  wire [DEPTH*ENTRY_WIDTH-1:0] storage;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : gen_entry
      wire take0 = write0 & write_pointer_q[e];
      wire take1 = write1 & second_slot[e];
      wire entry_clk;
      reg  [ENTRY_WIDTH-1:0] entry_q;

      ifu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (take0 | take1),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk)
        entry_q <= take1 ? entry1 : entry0;

      assign storage[e*ENTRY_WIDTH +: ENTRY_WIDTH] = entry_q;
    end
  endgenerate

  // HEAD AND NEXT ENTRY READ
  reg [ENTRY_WIDTH-1:0] head_entry;
  reg [14:0]            next_registers;
  integer i;

  always @(*) begin
    head_entry     = {ENTRY_WIDTH{1'b0}};
    next_registers = 15'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      head_entry     = head_entry | (storage[i*ENTRY_WIDTH +: ENTRY_WIDTH] & {ENTRY_WIDTH{read_pointer_q[i]}});
      next_registers = next_registers | (storage[i*ENTRY_WIDTH +: 15] & {15{read_pointer_next1[i]}});
    end
  end

  assign head = head_entry;

  // HEAD REGISTER COPY
  // The select reads the head's register fields and masks from these flops
  // rather than through the entry mux, so only the pop reaches them late.
  reg        head_valid_q;
  reg [14:0] head_registers_q;
  reg [92:0] head_masks_q;

  // Register 0 wraps to a shift of 31, which leaves an empty mask.
  wire [30:0] next_rd_mask  = 31'd1 << (next_registers[14:10] - 5'd1);
  wire [30:0] next_rs2_mask = 31'd1 << (next_registers[9:5] - 5'd1);
  wire [30:0] next_rs1_mask = 31'd1 << (next_registers[4:0] - 5'd1);
  wire [92:0] next_masks    = {next_rd_mask, next_rs2_mask, next_rs1_mask};

  wire        any_write       = write0 | write1;
  wire [14:0] first_registers = write0 ? entry0[14:0] : entry1[14:0];
  wire [92:0] first_masks     = write0 ? masks0 : masks1;
  wire        more_than_one   = (count_q[3:1] != 3'd0);

  wire        refill_valid      = head_valid_q | any_write;

  wire        advance_valid     = more_than_one | any_write;
  wire [14:0] advance_registers = more_than_one ? next_registers : first_registers;
  wire [92:0] advance_masks     = more_than_one ? next_masks : first_masks;

  always @(posedge clk) begin
    if (!rst_n || flush)
      head_valid_q <= 1'b0;
    else
      head_valid_q <= pop ? advance_valid : refill_valid;
  end

  // Without a pop the copy loads only when a write fills an empty head, so the
  // gate does the holding. The pop comes late from the issue select and is timed
  // into the gate's enable.
  wire head_clock;

  ifu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop | (~head_valid_q & any_write)),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  always @(posedge head_clock) begin
    head_registers_q <= pop ? advance_registers : first_registers;
    head_masks_q     <= pop ? advance_masks : first_masks;
  end

  assign head_valid     = head_valid_q;
  assign head_registers = head_registers_q;
  assign head_masks     = head_masks_q;

endmodule
