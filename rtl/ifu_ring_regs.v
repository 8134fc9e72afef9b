// Core-domain ring registers and the core side of the ring access handshake.
module ifu_ring_regs #(
  parameter [31:0] BLOCK_ID = 32'h4946_5531
) (
  input              clk,
  input              rst_n,
  input              test_mode,
  input              scan_en,

  // RING NODE HANDSHAKE
  input              req,
  input              req_write,
  input      [7:0]   req_addr,
  input      [31:0]  req_data,
  output             ack,
  output reg         ack_error,
  output reg [31:0]  ack_data,
  output             core_down,

  // REGISTER FIELDS
  output     [3:0]   thread_en,
  output             no_predict,
  output             single_issue,
  input      [119:0] thread_pc,
  input      [1:0]   ev_issue,
  input              ev_redirect,
  input              ev_miss
);

  localparam [7:0] ADDR_ID        = 8'h00;
  localparam [7:0] ADDR_THREAD_EN = 8'h01;
  localparam [7:0] ADDR_ISSUED    = 8'h02;
  localparam [7:0] ADDR_FLUSHES   = 8'h03;
  localparam [7:0] ADDR_MISSES    = 8'h04;
  localparam [7:0] ADDR_CTRL      = 8'h05;
  localparam [7:0] ADDR_PC0       = 8'h10;
  localparam [7:0] ADDR_PC1       = 8'h11;
  localparam [7:0] ADDR_PC2       = 8'h12;
  localparam [7:0] ADDR_PC3       = 8'h13;

  // REQUEST SYNCHRONISER
  wire req_sync;
  wire req_seen;

  ifu_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign req_seen = req_sync & ~test_mode;

  // HANDSHAKE
  // The synchroniser reads 0 for two cycles after reset whatever the node drives,
  // so settle masks those samples. A request still high from before the reset
  // keeps the core down until the node drops it, and the node answers it with an
  // error.
  reg [1:0] settle;
  reg       down;
  reg       ack_q;
  wire      access;

  always @(posedge clk) begin
    if (!rst_n)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  assign access = settle[1] & ~down & ~ack_q & req_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      down  <= 1'b1;
      ack_q <= 1'b0;
    end else if (settle[1]) begin
      if (down) begin
        if (!req_seen)
          down <= 1'b0;
      end else if (access) begin
        ack_q <= 1'b1;
      end else if (ack_q && !req_seen) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Test modes hold the crossing back to ring_clk idle.
  assign ack       = ack_q & ~test_mode;
  assign core_down = down | test_mode;

  // REGISTERS
  wire write_access;

  reg [3:0]  thread_en_q;
  reg [31:0] issued;
  reg [31:0] flushes;
  reg [31:0] misses;

  reg [1:0]  ctrl_q;

  assign write_access = access & req_write;
  assign thread_en    = thread_en_q;
  assign no_predict   = ctrl_q[0];
  assign single_issue = ctrl_q[1];

  always @(posedge clk) begin
    if (!rst_n)
      thread_en_q <= 4'hf;
    else if (write_access && req_addr == ADDR_THREAD_EN)
      thread_en_q <= req_data[3:0];
  end

  // A ring write wins over a same-cycle event, which is then lost.
  always @(posedge clk) begin
    if (!rst_n)
      issued <= 32'd0;
    else if (write_access && req_addr == ADDR_ISSUED)
      issued <= req_data;
    else
      issued <= issued + {30'd0, ev_issue};
  end

  // The counter and CTRL gates open on any access rather than on a write to their
  // own address, so that no field held in the ring domain reaches a gate's latch.
  wire flushes_clock;
  wire misses_clock;
  wire ctrl_clock;

  ifu_clock_gate u_flushes_gate (
    .clk         (clk),
    .enable      (~rst_n | access | ev_redirect),
    .test_enable (scan_en),
    .gclk        (flushes_clock)
  );

  ifu_clock_gate u_misses_gate (
    .clk         (clk),
    .enable      (~rst_n | access | ev_miss),
    .test_enable (scan_en),
    .gclk        (misses_clock)
  );

  always @(posedge flushes_clock) begin
    if (!rst_n)
      flushes <= 32'd0;
    else if (write_access && req_addr == ADDR_FLUSHES)
      flushes <= req_data;
    else
      flushes <= flushes + {31'd0, ev_redirect};
  end

  always @(posedge misses_clock) begin
    if (!rst_n)
      misses <= 32'd0;
    else if (write_access && req_addr == ADDR_MISSES)
      misses <= req_data;
    else
      misses <= misses + {31'd0, ev_miss};
  end

  ifu_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (~rst_n | access),
    .test_enable (scan_en),
    .gclk        (ctrl_clock)
  );

  always @(posedge ctrl_clock) begin
    if (!rst_n)
      ctrl_q <= 2'b00;
    else if (write_access && req_addr == ADDR_CTRL)
      ctrl_q <= req_data[1:0];
  end

  // READ MUX
  reg [31:0] read_data;
  reg        read_error;

  always @(*) begin
    read_data  = 32'd0;
    read_error = 1'b0;
    case (req_addr)
      ADDR_ID:        read_data = BLOCK_ID;
      ADDR_THREAD_EN: read_data = {28'd0, thread_en_q};
      ADDR_ISSUED:    read_data = issued;
      ADDR_FLUSHES:   read_data = flushes;
      ADDR_MISSES:    read_data = misses;
      ADDR_CTRL:      read_data = {30'd0, ctrl_q};
      ADDR_PC0:       read_data = {thread_pc[29:0], 2'b00};
      ADDR_PC1:       read_data = {thread_pc[59:30], 2'b00};
      ADDR_PC2:       read_data = {thread_pc[89:60], 2'b00};
      ADDR_PC3:       read_data = {thread_pc[119:90], 2'b00};
      default:        read_error = 1'b1;
    endcase
  end

  // Response fields are not reset, so that a core reset cannot change them while
  // the node samples them. test_mode holds access low in capture, so the gate
  // also opens on test_mode and the fields hold through their own mux, which
  // keeps them clocked and timed in that mode as before the gate.
  wire ack_clock;

  ifu_clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (access | test_mode),
    .test_enable (scan_en),
    .gclk        (ack_clock)
  );

  always @(posedge ack_clock) begin
    if (access) begin
      ack_data  <= read_data;
      ack_error <= read_error;
    end
  end

endmodule
