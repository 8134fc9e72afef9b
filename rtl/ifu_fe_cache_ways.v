// One instruction cache bank of the 16 KB part, with a tag and a data macro for each way.
module ifu_fe_cache_ways #(
  parameter [0:0] BANK = 1'b0
) (
  input              clk,
  input              rst_n,
  input              scan_en,

  // F0 TAG READ
  input              f0_read,
  input      [5:0]   f0_set,

  // F1 LOOKUP
  input              f1_live,
  input      [1:0]   f1_thread,
  input      [24:0]  f1_line,             // PC bits 29:5
  input      [1:0]   f1_beat,             // PC bits 3:2
  output             hit,
  output             error,
  output             beat_write,

  // F2 ROW
  output     [127:0] row,

  // REFILL
  input              beat_valid,
  input              beat_bank,
  input      [25:0]  beat_line,
  input      [1:0]   beat_number,
  input      [127:0] beat_data,
  input              beat_error,
  input              request_load,
  input              request_held,
  output reg         request_pending,
  output     [25:0]  miss_line,
  output reg         tag_write,
  output             wake,

  // THREADS
  input      [3:0]   thread_en,
  input      [3:0]   flush,               // one bit per thread

  // MBIST
  input              mbist_en,
  input              mbist_ce,
  input              mbist_we,
  input      [7:0]   mbist_addr,
  input              mbist_data,
  input              mbist_expect,
  output     [1:0]   mbist_fail_data,     // way 1, way 0
  output     [1:0]   mbist_fail_tag
);

  reg [63:0] lru;                         // way to replace next
  reg        miss_busy;
  reg [24:0] miss_line_bits;              // miss line without the bank bit
  reg        miss_victim;
  reg [3:0]  miss_beats;
  reg        miss_error;
  reg [5:0]  lookup_set;                  // copy of the F1 set for the valid and LRU bits
  reg        row_way;                     // hit way of the F1 lookup, for the F2 row select

  // F1 SET AND TAG
  wire [5:0]   set;
  wire [18:0]  tag;
  wire [1:0]   hit_way;
  wire [1:0]   error_way;
  wire [255:0] way_row;

  // The set bits of f1_line drive the data address and the miss line; a local copy drives
  // the 128 valid and 64 LRU bits, to split the fanout.
  always @(posedge clk) begin
    lookup_set <= f0_set;
  end

  assign set   = lookup_set;
  assign tag   = f1_line[24:6];
  assign hit   = hit_way[0] | hit_way[1];
  assign error = hit_way[1] ? error_way[1] : error_way[0];

  assign miss_line = {miss_line_bits, BANK};

  // REFILL BEAT MATCH
  // A miss is outstanding from the edge at which L2 takes its request until its tag write.
  wire miss_outstanding;

  assign miss_outstanding = miss_busy & !request_pending & !request_held;
  assign beat_write       = beat_valid & (beat_bank == BANK) & miss_outstanding & (beat_line == miss_line);

  // F1 ACTIONS
  // A beat write takes a data macro of the bank, so the lookup in that cycle has no effect at all.
  wire       lookup;
  wire       allocate;
  wire       invalidate;
  wire       victim;
  wire [3:0] beats_next;

  assign lookup     = f1_live & !beat_write;
  assign invalidate = lookup & hit & error;
  assign beats_next = miss_beats | (4'b0001 << beat_number);

  // VICTIM, ALLOCATION AND PROTECTED LINES
  ifu_fe_allocation #(
    .SET_BITS (6)
  ) u_allocation (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .thread_en     (thread_en),
    .flush         (flush),
    .lookup        (lookup),
    .lookup_thread (f1_thread),
    .lookup_set    (set),
    .hit           (hit),
    .miss_busy     (miss_busy),
    .lru_way       (lru[set]),
    .allocate      (allocate),
    .victim        (victim),
    .install       (tag_write),
    .install_set   (miss_line[6:1]),
    .install_way   (miss_victim),
    .wake          (wake)
  );

  // MISS REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      miss_busy       <= 1'b0;
      request_pending <= 1'b0;
      miss_beats      <= 4'd0;
      miss_error      <= 1'b0;
      tag_write       <= 1'b0;
    end else begin
      tag_write <= beat_write & (&beats_next);
      if (allocate) begin
        miss_busy       <= 1'b1;
        request_pending <= 1'b1;
        miss_beats      <= 4'd0;
        miss_error      <= 1'b0;
      end
      if (request_load) begin
        request_pending <= 1'b0;
      end
      if (beat_write) begin
        miss_beats <= beats_next;
        miss_error <= miss_error | beat_error;
      end
      if (tag_write) begin
        miss_busy <= 1'b0;
      end
    end
  end

  wire miss_clock;

  ifu_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gclk        (miss_clock)
  );

  always @(posedge miss_clock) begin
    miss_line_bits <= f1_line;
    miss_victim    <= victim;
  end

  // VALID AND LRU BITS
  // The valid bits are kept by way below. The victim is invalidated at the miss, because
  // its rows are overwritten beat by beat while other threads still look up the set.
  wire [63:0] set_bit;
  wire [63:0] miss_set_bit;
  wire [63:0] lru_filled;
  wire [63:0] hit_set_bit;
  wire        lru_value;

  assign set_bit      = 64'd1 << set;
  assign miss_set_bit = 64'd1 << miss_line[6:1];
  assign lru_filled   = tag_write ? ((lru & ~miss_set_bit) | ({64{!miss_victim}} & miss_set_bit)) : lru;

  // The install's write wins over a hit on the same set in the same cycle.
  assign hit_set_bit = set_bit & ~({64{tag_write}} & miss_set_bit);

  // A line invalidated for an error becomes the next victim.
  assign lru_value = error ? hit_way[1] : !hit_way[1];

  // Every clear is an allocate or an invalidate, and every fill is a tag write.
  wire valid_clock;

  ifu_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (!rst_n | allocate | invalidate | tag_write),
    .test_enable (scan_en),
    .gclk        (valid_clock)
  );

  // The LRU bits change only on a lookup or a fill, and the enable leaves out
  // the hit, which comes from the tag compare late in the cycle.
  wire lru_clock;

  ifu_clock_gate u_lru_gate (
    .clk         (clk),
    .enable      (!rst_n | lookup | tag_write),
    .test_enable (scan_en),
    .gclk        (lru_clock)
  );

  always @(posedge lru_clock) begin
    if (!rst_n) begin
      lru <= 64'd0;
    end else if (lookup & hit) begin
      lru <= (lru_filled & ~hit_set_bit) | ({64{lru_value}} & hit_set_bit);
    end else begin
      lru <= lru_filled;
    end
  end

  // SHARED MACRO INPUTS
  // Both ways see one address. Only the victim's macros are written, and the F1 read
  // enables only the hit way's data macro, whatever the beat's way.
  wire [21:0] new_entry;
  wire [5:0]  tag_addr;
  wire [7:0]  data_addr;

  assign new_entry = {2'b00, miss_error, miss_line[25:7]};
  assign tag_addr  = tag_write ? miss_line[6:1] : f0_set;
  assign data_addr = beat_write ? {miss_line[6:1], beat_number} : {f1_line[5:0], f1_beat};

  genvar w;
  generate
    for (w = 0; w < 2; w = w + 1) begin : way
      localparam [0:0] WAY = w;
      reg  [63:0] valid;
      wire        miss_way;
      wire        clear;
      wire        fill;
      wire        tag_ce;
      wire        tag_we;
      wire        data_ce;
      wire        data_we;

      // verilator lint_off UNUSEDSIGNAL
      // The row is {2'b00, error, tag[18:0]}, and the two top bits are written as zero and never read.
      wire [21:0] tag_row;
      // verilator lint_on UNUSEDSIGNAL

      // F1 TAG COMPARE
      assign hit_way[w]   = valid[set] & (tag_row[18:0] == tag);
      assign error_way[w] = tag_row[19];

      // VALID BITS
      assign miss_way = (miss_victim == WAY);
      assign clear    = (allocate & (victim == WAY)) | (invalidate & hit_way[w]);
      assign fill     = tag_write & miss_way;

      always @(posedge valid_clock) begin
        if (!rst_n) begin
          valid <= 64'd0;
        end else begin
          valid <= (valid & ~({64{clear}} & set_bit)) | ({64{fill}} & miss_set_bit);
        end
      end

      // TAG MACRO
      assign tag_we = tag_write & miss_way;
      assign tag_ce = tag_we | f0_read;

      ifu_sram_64x22 u_tags (
        .clk          (clk),
        .ce           (tag_ce),
        .we           (tag_we),
        .addr         (tag_addr),
        .wdata        (new_entry),
        .rdata        (tag_row),
        .mbist_en     (mbist_en),
        .mbist_ce     (mbist_ce),
        .mbist_we     (mbist_we),
        .mbist_addr   (mbist_addr),
        .mbist_data   (mbist_data),
        .mbist_expect (mbist_expect),
        .mbist_fail   (mbist_fail_tag[w])
      );

      // DATA MACRO
      assign data_we = beat_write & miss_way;
      assign data_ce = data_we | (f1_live & hit_way[w]);

      ifu_sram_256x128 u_data (
        .clk          (clk),
        .ce           (data_ce),
        .we           (data_we),
        .addr         (data_addr),
        .wdata        (beat_data),
        .rdata        (way_row[128*w +: 128]),
        .mbist_en     (mbist_en),
        .mbist_ce     (mbist_ce),
        .mbist_we     (mbist_we),
        .mbist_addr   (mbist_addr),
        .mbist_data   (mbist_data),
        .mbist_expect (mbist_expect),
        .mbist_fail   (mbist_fail_data[w])
      );
    end
  endgenerate

  // F2 ROW SELECT
  always @(posedge clk) begin
    row_way <= hit_way[1];
  end

  assign row = row_way ? way_row[255:128] : way_row[127:0];

endmodule
