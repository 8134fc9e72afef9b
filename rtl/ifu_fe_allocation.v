// Victim choice and miss register allocation of one cache bank, with its protected lines.
module ifu_fe_allocation #(
  parameter SET_BITS = 5
) (
  input                 clk,
  input                 rst_n,
  input                 scan_en,

  // THREADS
  input  [3:0]          thread_en,
  input  [3:0]          flush,            // one bit per thread

  // F1 LOOKUP
  input                 lookup,           // not cancelled by a beat write
  input  [1:0]          lookup_thread,
  input  [SET_BITS-1:0] lookup_set,
  input                 hit,
  input                 miss_busy,
  input                 lru_way,          // LRU way of the lookup set
  output                allocate,
  output                victim,

  // INSTALL
  input                 install,          // tag write of the miss
  input  [SET_BITS-1:0] install_set,
  input                 install_way,
  output                wake              // the bank's waiting threads fetch again
);

  reg [1:0]            owner;             // thread whose lookup took the miss register
  reg                  owner_live;        // no flush of the owner since then
  reg [3:0]            entry_valid;
  reg [4*SET_BITS-1:0] entry_set;
  reg [3:0]            entry_way;
  reg [3:0]            refused;           // missed without taking the miss register
  reg [1:0]            turn;              // thread after the last allocation

  // PROTECTED LINES
  // An install leaves no entry for a thread that was flushed since its miss or is disabled,
  // since such a thread may never look up in this bank again.
  wire [3:0] own_lookup;
  wire [3:0] entry_clear;
  wire [3:0] entry_load;
  wire [3:0] match;
  wire [1:0] guarded;                     // ways of the lookup set that an entry keeps
  wire [3:0] refused_drop;

  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : thread
      localparam [1:0] THREAD = t;

      assign own_lookup[t]  = lookup & (lookup_thread == THREAD);
      assign entry_clear[t] = entry_valid[t] & (own_lookup[t] | flush[t] | !thread_en[t]);
      assign entry_load[t]  = install & owner_live & (owner == THREAD) & !flush[t] & thread_en[t];

      // An entry does not guard its line against its own thread, whose lookup clears it.
      assign match[t] = entry_valid[t] & (entry_set[SET_BITS*t +: SET_BITS] == lookup_set) & (lookup_thread != THREAD);

      assign refused_drop[t] = refused[t] & (flush[t] | !thread_en[t]);
    end
  endgenerate

  assign guarded[0] = |(match & ~entry_way);
  assign guarded[1] = |(match & entry_way);

  // MISS ORDER
  // While threads are refused, only the first of them from the turn pointer may take the
  // miss register, so that no thread loses the race for it after every refill.
  wire [7:0] refused_twice;
  wire [3:0] refused_turned;              // bit 0 is thread turn
  wire [1:0] first_offset;
  wire       in_turn;

  assign refused_twice  = {refused, refused} >> turn;
  assign refused_turned = refused_twice[3:0];
  assign first_offset   = refused_turned[0] ? 2'd0 : (refused_turned[1] ? 2'd1 : (refused_turned[2] ? 2'd2 : 2'd3));
  assign in_turn        = (refused == 4'd0) | (turn + first_offset == lookup_thread);

  // VICTIM AND ALLOCATION
  // The LRU way, unless an entry guards it. With both ways guarded the miss waits. Only the
  // last AND sees the hit.
  assign victim   = guarded[lru_way] ? !lru_way : lru_way;
  assign allocate = lookup & !hit & !miss_busy & !(&guarded) & in_turn;

  // Waiting threads fetch again after an install, when an entry clears and when a refused
  // thread leaves. While the register is free and a thread is refused, every lookup wakes them
  // too, because the thread whose turn it is may have gone to wait on an earlier lookup.
  assign wake = install | (|entry_clear) | (|refused_drop) | (lookup & !miss_busy & (|refused));

  // OWNER OF THE MISS
  wire owner_clock;

  ifu_clock_gate u_owner_gate (
    .clk         (clk),
    .enable      (!rst_n | allocate | (owner_live & flush[owner])),
    .test_enable (scan_en),
    .gclk        (owner_clock)
  );

  always @(posedge owner_clock) begin
    if (!rst_n) begin
      owner_live <= 1'b0;
    end else if (allocate) begin
      owner      <= lookup_thread;
      owner_live <= 1'b1;
    end else if (flush[owner]) begin
      owner_live <= 1'b0;
    end
  end

  // ENTRY REGISTERS
  wire entry_clock;

  ifu_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (!rst_n | install | (|entry_clear)),
    .test_enable (scan_en),
    .gclk        (entry_clock)
  );

  integer e;

  always @(posedge entry_clock) begin
    if (!rst_n) begin
      entry_valid <= 4'd0;
    end else begin
      for (e = 0; e < 4; e = e + 1) begin
        if (entry_load[e]) begin
          entry_valid[e]                    <= 1'b1;
          entry_set[SET_BITS*e +: SET_BITS] <= install_set;
          entry_way[e]                      <= install_way;
        end else if (entry_clear[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  // ORDER REGISTERS
  // A lookup of a thread records whether it missed without allocating.
  wire order_clock;

  ifu_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (!rst_n | lookup | (|(refused & (flush | ~thread_en)))),
    .test_enable (scan_en),
    .gclk        (order_clock)
  );

  integer r;

  always @(posedge order_clock) begin
    if (!rst_n) begin
      refused <= 4'd0;
      turn    <= 2'd0;
    end else begin
      for (r = 0; r < 4; r = r + 1) begin
        if (flush[r] || !thread_en[r])
          refused[r] <= 1'b0;
        else if (own_lookup[r])
          refused[r] <= !hit & !allocate;
      end
      if (allocate)
        turn <= lookup_thread + 2'd1;
    end
  end

endmodule
