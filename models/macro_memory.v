// Behavioural memory shared by the simulation models of the kit's SRAM and register file macros.
module macro_memory #(
  parameter WIDTH        = 32,
  parameter DEPTH        = 256,
  parameter ADDRESS_BITS = 8,
  parameter WRITE_MASK   = 0   // 1: write_mask selects the bits written
) (
  input                         read_clk,
  input                         read_enable,
  input      [ADDRESS_BITS-1:0] read_address,
  output reg [WIDTH-1:0]        read_data,
  input                         write_clk,
  input                         write_enable,
  input      [ADDRESS_BITS-1:0] write_address,
  input      [WIDTH-1:0]        write_data,
  input      [WIDTH-1:0]        write_mask
);

  reg [WIDTH-1:0] mem [0:DEPTH-1];

  // STUCK BIT
  // +stuck_inst is a list of path texts, each with an optional word and bit that
  // take the place of +stuck_addr and +stuck_bit (u_rf_b3, or u_data:129:64,u_rf_:40:0).
  // The first text found in the instance path sticks one read bit of one word at
  // +stuck_val. Netlist paths are escaped flat names, so a substring is matched.
  // The fault holds from +stuck_from_ns until +stuck_until_ns (0 for no end), or for
  // the times given after the bit (u_tags:63:21:17000:22000), so that one simulation
  // can run MBIST with a fault that appears or goes away between two reads.
  reg [8*256-1:0]        stuck_list;
  reg [8*256-1:0]        stuck_path;
  reg [8*64-1:0]         item_text;
  reg [7:0]              character;
  reg                    stuck_on;
  integer                default_addr;
  integer                default_bit;
  integer                item_addr;
  integer                item_bit;
  integer                item_field;
  integer                position;
  integer                stuck_addr;
  integer                stuck_bit;
  integer                stuck_val;
  integer                default_from;
  integer                default_until;
  integer                item_from;
  integer                item_until;
  integer                stuck_from;
  integer                stuck_until;
  reg [WIDTH-1:0]        stuck_mask;
  reg [ADDRESS_BITS-1:0] stuck_row;

  function contains;
    input [8*256-1:0] text;
    input [8*64-1:0]  pattern;
    integer text_len;
    integer pattern_len;
    integer i;
    integer j;
    reg     match;
    begin
      text_len = 0;
      for (i = 0; i < 256; i = i + 1)
        if (text[8*i +: 8] != 8'd0)
          text_len = i + 1;
      pattern_len = 0;
      for (i = 0; i < 64; i = i + 1)
        if (pattern[8*i +: 8] != 8'd0)
          pattern_len = i + 1;
      contains = 1'b0;
      for (i = 0; pattern_len > 0 && i + pattern_len <= text_len; i = i + 1) begin
        match = 1'b1;
        for (j = 0; j < pattern_len; j = j + 1)
          if (text[8*(i+j) +: 8] != pattern[8*j +: 8])
            match = 1'b0;
        if (match)
          contains = 1'b1;
      end
    end
  endfunction

  initial begin
    stuck_on   = 1'b0;
    stuck_list = 0;
    stuck_addr = 0;
    stuck_bit  = 0;
    stuck_val  = 0;
    stuck_mask = 0;
    stuck_row  = 0;
    if (!$value$plusargs("stuck_addr=%d", default_addr))
      default_addr = 0;
    if (!$value$plusargs("stuck_bit=%d", default_bit))
      default_bit = 0;
    if (!$value$plusargs("stuck_val=%d", stuck_val))
      stuck_val = 0;
    if (!$value$plusargs("stuck_from_ns=%d", default_from))
      default_from = 0;
    if (!$value$plusargs("stuck_until_ns=%d", default_until))
      default_until = 0;
    stuck_from  = 0;
    stuck_until = 0;
    if ($value$plusargs("stuck_inst=%s", stuck_list)) begin
      $sformat(stuck_path, "%m");
      item_text  = 0;
      item_addr  = default_addr;
      item_bit   = default_bit;
      item_from  = default_from;
      item_until = default_until;
      item_field = 0;

      // The text is stored with its first character in the highest nonzero byte. The
      // walk goes one step past the last byte, which ends the last item like a comma.
      for (position = 255; position >= -1; position = position - 1) begin
        character = (position >= 0) ? stuck_list[8*position +: 8] : ",";
        if (character == ",") begin
          if (!stuck_on && contains(stuck_path, item_text)) begin
            if (item_addr < 0 || item_addr >= DEPTH || item_bit < 0 || item_bit >= WIDTH)
              $fatal(1, "%m: stuck bit %0d of word %0d is outside the macro", item_bit, item_addr);
            stuck_on   = 1'b1;
            stuck_addr = item_addr;
            stuck_bit  = item_bit;
            stuck_row  = item_addr[ADDRESS_BITS-1:0];
            stuck_mask = {{(WIDTH-1){1'b0}}, 1'b1} << item_bit;
            stuck_from  = item_from;
            stuck_until = item_until;
            if (stuck_until != 0 && stuck_until <= stuck_from)
              $fatal(1, "%m: stuck bit released at %0d ns, not after it is set at %0d ns", stuck_until, stuck_from);
            $display("%m: bit %0d of word %0d reads %0d from %0d ns to %0d ns (0: no end)", stuck_bit, stuck_addr,
                     stuck_val, stuck_from, stuck_until);
          end
          item_text  = 0;
          item_addr  = default_addr;
          item_bit   = default_bit;
          item_from  = default_from;
          item_until = default_until;
          item_field = 0;
        end else if (character == ":") begin
          item_field = item_field + 1;
          if (item_field == 1)
            item_addr = 0;
          else if (item_field == 2)
            item_bit = 0;
          else if (item_field == 3)
            item_from = 0;
          else if (item_field == 4)
            item_until = 0;
          else
            $fatal(1, "%m: +stuck_inst item with more than a word, a bit and two times");
        end else if (character != 8'd0) begin
          if (item_field == 0) begin
            item_text = {item_text[8*63-1:0], character};
          end else if (character < "0" || character > "9") begin
            $fatal(1, "%m: +stuck_inst holds a word or bit that is not a decimal number");
          end else if (item_field == 1) begin
            item_addr = item_addr * 10 + (character - "0");
          end else if (item_field == 2) begin
            item_bit = item_bit * 10 + (character - "0");
          end else if (item_field == 3) begin
            item_from = item_from * 10 + (character - "0");
          end else begin
            item_until = item_until * 10 + (character - "0");
          end
        end
      end
    end
  end

  // READ PORT
  // A read and a write of one row at one edge return the old word, because the
  // write lands in the nonblocking update.
  wire [WIDTH-1:0] stored;
  wire [WIDTH-1:0] stuck_word;
  reg              stuck_now;

  assign stored     = mem[read_address];
  assign stuck_word = (stuck_val != 0) ? (stored | stuck_mask) : (stored & ~stuck_mask);

  always @(posedge read_clk)
    if (read_enable) begin
      stuck_now = stuck_on && read_address == stuck_row && $realtime >= stuck_from &&
                  (stuck_until == 0 || $realtime < stuck_until);
      read_data <= stuck_now ? stuck_word : stored;
    end

  // WRITE PORT
  // Without a mask the word is stored as driven, so an undriven bit stays Z
  // rather than turning X in the mask merge.
  generate
    if (WRITE_MASK) begin : masked
      always @(posedge write_clk)
        if (write_enable)
          mem[write_address] <= (mem[write_address] & ~write_mask) | (write_data & write_mask);
    end else begin : whole
      always @(posedge write_clk)
        if (write_enable)
          mem[write_address] <= write_data;
    end
  endgenerate

endmodule
