// One instruction cache bank with its tag and data macros and its miss register.
module ifu_fe_cache_bank #(
  parameter [0:0] BANK = 1'b0
) (
  input              clk,
  input              rst_n,
  input              scan_en,

  // F0 TAG READ
  input              f0_read,
  input      [4:0]   f0_set,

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
  output             mbist_fail_data,
  output             mbist_fail_tag
);

  reg [31:0] valid_way0;
  reg [31:0] valid_way1;
  reg [31:0] lru;                         // way to replace next
  reg        miss_busy;
  reg [24:0] miss_line_bits;              // miss line without the bank bit
  reg        miss_victim;
  reg [20:0] miss_keep;                   // other way's entry, read at the miss
  reg [3:0]  miss_beats;
  reg        miss_error;
  reg [4:0]  lookup_set;                  // copy of the F1 set for the valid and LRU bits

  // verilator lint_off UNUSEDSIGNAL
  // Each way is {2'b00, error, tag[19:0]}, and the two top bits are written as zero and never read.
  wire [45:0] tag_row;
  // verilator lint_on UNUSEDSIGNAL

  // F1 TAG COMPARE
  wire [4:0]  set;
  wire [19:0] tag;
  wire [20:0] way0_entry;
  wire [20:0] way1_entry;
  wire        hit_way0;
  wire        hit_way1;

  // The set bits of f1_line drive the data address and the miss line; a local copy drives
  // the 64 valid and 32 LRU bits, to split the fanout.
  always @(posedge clk) begin
    lookup_set <= f0_set;
  end

  assign set        = lookup_set;
  assign tag        = f1_line[24:5];
  assign way0_entry = tag_row[20:0];
  assign way1_entry = tag_row[43:23];
  assign hit_way0   = valid_way0[set] & (way0_entry[19:0] == tag);
  assign hit_way1   = valid_way1[set] & (way1_entry[19:0] == tag);
  assign hit        = hit_way0 | hit_way1;
  assign error      = hit_way1 ? way1_entry[20] : way0_entry[20];

  assign miss_line = {miss_line_bits, BANK};

  // REFILL BEAT MATCH
  // A miss is outstanding from the edge at which L2 takes its request until its tag write.
  wire miss_outstanding;

  assign miss_outstanding = miss_busy & !request_pending & !request_held;
  assign beat_write       = beat_valid & (beat_bank == BANK) & miss_outstanding & (beat_line == miss_line);

  // F1 ACTIONS
  // A beat write takes the data macro, so the lookup in that cycle has no effect at all.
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
    .SET_BITS (5)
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
    .install_set   (miss_line[5:1]),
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
    miss_keep      <= victim ? way0_entry : way1_entry;
  end

  // VALID AND LRU BITS
  // The victim is invalidated at the miss, because its rows are overwritten beat by beat
  // while other threads still look up the set.
  wire [31:0] set_bit;
  wire [31:0] miss_set_bit;
  wire        clear_way0;
  wire        clear_way1;
  wire        fill_way0;
  wire        fill_way1;
  wire [31:0] lru_filled;
  wire        lru_value;

  assign set_bit      = 32'd1 << set;
  assign miss_set_bit = 32'd1 << miss_line[5:1];
  assign clear_way0   = (allocate & !victim) | (invalidate & !hit_way1);
  assign clear_way1   = (allocate & victim) | (invalidate & hit_way1);
  assign fill_way0    = tag_write & !miss_victim;
  assign fill_way1    = tag_write & miss_victim;
  assign lru_filled   = tag_write ? ((lru & ~miss_set_bit) | ({32{!miss_victim}} & miss_set_bit)) : lru;

  // A line invalidated for an error becomes the next victim.
  assign lru_value = error ? hit_way1 : !hit_way1;

  // Every clear is an allocate or an invalidate, and every fill is a tag write.
  wire valid_clock;

  ifu_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (!rst_n | allocate | invalidate | tag_write),
    .test_enable (scan_en),
    .gclk        (valid_clock)
  );

  always @(posedge valid_clock) begin
    if (!rst_n) begin
      valid_way0 <= 32'd0;
      valid_way1 <= 32'd0;
    end else begin
      valid_way0 <= (valid_way0 & ~({32{clear_way0}} & set_bit)) | ({32{fill_way0}} & miss_set_bit);
      valid_way1 <= (valid_way1 & ~({32{clear_way1}} & set_bit)) | ({32{fill_way1}} & miss_set_bit);
    end
  end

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
      lru <= 32'd0;
    end else if (lookup & hit) begin
      lru <= (lru_filled & ~set_bit) | ({32{lru_value}} & set_bit);
    end else begin
      lru <= lru_filled;
    end
  end

  // TAG MACRO
  wire [22:0] new_entry;
  wire [22:0] kept_entry;
  wire        tag_ce;
  wire [4:0]  tag_addr;
  wire [45:0] tag_wdata;

  assign new_entry  = {2'b00, miss_error, miss_line[25:6]};
  assign kept_entry = {2'b00, miss_keep};
  assign tag_ce     = tag_write | f0_read;
  assign tag_addr   = tag_write ? miss_line[5:1] : f0_set;
  assign tag_wdata  = miss_victim ? {new_entry, kept_entry} : {kept_entry, new_entry};

  ifu_sram_32x46 u_tags (
    .clk          (clk),
    .ce           (tag_ce),
    .we           (tag_write),
    .addr         (tag_addr),
    .wdata        (tag_wdata),
    .rdata        (tag_row),
    .mbist_en     (mbist_en),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_expect (mbist_expect),
    .mbist_fail   (mbist_fail_tag)
  );

  // DATA MACRO
  wire       data_ce;
  wire [7:0] data_addr;

  assign data_ce   = beat_write | f1_live;
  assign data_addr = beat_write ? {miss_line[5:1], miss_victim, beat_number} : {f1_line[4:0], hit_way1, f1_beat};

  ifu_sram_256x128 u_data (
    .clk          (clk),
    .ce           (data_ce),
    .we           (beat_write),
    .addr         (data_addr),
    .wdata        (beat_data),
    .rdata        (row),
    .mbist_en     (mbist_en),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_expect (mbist_expect),
    .mbist_fail   (mbist_fail_data)
  );

endmodule
