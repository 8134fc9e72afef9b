// March C- controller that tests all macros of the block in parallel.
module ifu_mbist #(
  parameter MACROS = 14
) (
  input             clk,
  input             rst_n,
  input             test_mode,
  input             scan_en,
  input             start_tck,
  output reg        active,
  output            done,
  output reg [MACROS-1:0] result,

  // MACRO TEST BUS
  output            mbist_en,
  output reg        mbist_ce,
  output reg        mbist_we,
  output reg [7:0]  mbist_addr,
  output reg        mbist_data,
  output reg        mbist_expect,
  input      [MACROS-1:0] mbist_fail
);

  localparam [2:0] READ_ONLY_ELEMENT = 3'd5;
  localparam [2:0] TAIL              = 3'd6;
  localparam [7:0] TAIL_LAST         = 8'd127;

  // START
  // The synchroniser reads 0 for two cycles after reset, so settle masks those
  // samples. Only a start bit seen low afterwards arms the controller, and a run
  // disarms it until the bit is seen low again.
  wire      start_sync;
  wire      start_seen;
  wire      launch;
  reg [1:0] settle;
  reg       armed;

  ifu_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_tck),
    .q     (start_sync)
  );

  assign start_seen = start_sync & ~test_mode;
  assign launch     = armed & start_seen & ~active;

  always @(posedge clk) begin
    if (!rst_n)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  always @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b0;
    else if (launch)
      armed <= 1'b0;
    else if (settle[1] && !start_seen)
      armed <= 1'b1;
  end

  // MARCH ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0, 6 tail
  reg  [2:0] element;
  wire       descending;
  wire       next_descending;
  wire       has_read;
  wire       read_value;
  wire       write_value;
  wire       last_op;
  wire       last_addr;

  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign has_read        = (element != 3'd0);
  assign read_value      = (element == 3'd2) | (element == 3'd4);
  assign write_value     = (element == 3'd1) | (element == 3'd3);
  assign last_op         = mbist_we | (element == READ_ONLY_ELEMENT);
  assign last_addr       = descending ? (mbist_addr == 8'd0) : (mbist_addr == 8'd255);

  // RUN CLOCK
  // The sequencer and the result change only in reset, at launch and while a run
  // is active. drain is nonzero only while active, and it is in the enable so that
  // the gate covers every state, not only those reachable from reset.
  reg       done_q;
  reg [2:0] drain;
  wire      run_clock;

  ifu_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (~rst_n | launch | active | (drain != 3'd0)),
    .test_enable (scan_en),
    .gclk        (run_clock)
  );

  // SEQUENCER
  // A read op carries its expected value on mbist_data, which the macro ignores
  // without a write. The tail runs 128 cycles so that done follows the last fail
  // update by more than 64 cycles.
  // Fetch and issue stop when active rises, and the macros stay with them for
  // four more cycles so that reads already in flight complete with good data.
  always @(posedge run_clock) begin
    if (!rst_n) begin
      active     <= 1'b0;
      done_q     <= 1'b0;
      drain      <= 3'd0;
      element    <= 3'd0;
      mbist_ce   <= 1'b0;
      mbist_we   <= 1'b0;
      mbist_addr <= 8'd0;
      mbist_data <= 1'b0;
    end else if (launch) begin
      active     <= 1'b1;
      done_q     <= 1'b0;
      drain      <= 3'd4;
      element    <= 3'd0;
      mbist_ce   <= 1'b0;
      mbist_we   <= 1'b0;
      mbist_addr <= 8'd0;
      mbist_data <= 1'b0;
    end else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
      if (drain == 3'd1) begin
        mbist_ce <= 1'b1;
        mbist_we <= 1'b1;
      end
    end else if (active) begin
      if (element == TAIL) begin
        mbist_addr <= mbist_addr + 8'd1;
        if (mbist_addr == TAIL_LAST) begin
          active <= 1'b0;
          done_q <= 1'b1;
        end
      end else if (!last_op) begin
        mbist_we   <= 1'b1;
        mbist_data <= write_value;
      end else if (last_addr) begin
        element    <= element + 3'd1;
        mbist_addr <= next_descending ? 8'd255 : 8'd0;
        mbist_we   <= 1'b0;
        mbist_data <= write_value;
        if (element == READ_ONLY_ELEMENT)
          mbist_ce <= 1'b0;
      end else begin
        mbist_addr <= descending ? mbist_addr - 8'd1 : mbist_addr + 8'd1;
        mbist_we   <= ~has_read;
        mbist_data <= has_read ? read_value : write_value;
      end
    end
  end

  assign mbist_en = active & (drain == 3'd0);

  // Read data is on the wrappers' rdata one cycle after the op.
  always @(posedge clk)
    mbist_expect <= mbist_data;

  // RESULT
  // The fail bits of the last run stay until the first read element, well after
  // done has fallen in the TCK domain.
  wire clear_result;

  assign clear_result = active & (element == 3'd0) & last_addr;

  always @(posedge run_clock) begin
    if (!rst_n)
      result <= {MACROS{1'b0}};
    else if (clear_result)
      result <= {MACROS{1'b0}};
    else if (active)
      result <= result | mbist_fail;
  end

  // Test modes hold the crossing to TCK idle.
  assign done = done_q & ~test_mode;

endmodule
