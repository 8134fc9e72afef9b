// March C- controller that tests all macros of the block in parallel.
module ifu_mbist #(
  parameter MACROS = 14
) (
  input             clk,
  input             rst_n,
  input             test_mode,
  input             scan_en,
  input             start_tck,
  input             update_tck,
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
  // The synchronisers have no reset and follow the TAP through a core reset, so that
  // an update pulse that is already high when the reset ends does not count. The pulse
  // passes one flop more than the start bit, so the start bit of each update has
  // reached start_sync when the update is seen. Both rely on a TCK period of at least
  // two core periods.
  wire start_sync;
  wire update_sync;
  reg  update_delayed;
  reg  update;                            // one cycle for each rise of the pulse
  wire update_seen;
  wire launch;
  reg  armed;

  ifu_sync u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start_tck),
    .q     (start_sync)
  );

  ifu_sync u_update_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (update_tck),
    .q     (update_sync)
  );

  always @(posedge clk) begin
    update_delayed <= update_sync;
    update         <= update_sync & ~update_delayed;
  end

  // An update with the start bit 0 arms the controller, and one with 1 launches a run
  // if armed. Updates during a run are ignored.
  assign update_seen = update & ~test_mode;
  assign launch      = update_seen & start_sync & armed & ~active;

  always @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b0;
    else if (update_seen && !active)
      armed <= ~start_sync;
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
  // The sequencer changes only in reset, at launch and while a run is active, and
  // the result only while a run is active. drain is nonzero only while active, and it
  // is in the enable so that the gate covers every state, not only those reachable
  // from reset.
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
  // done has fallen in the TCK domain. They have no reset and a core reset leaves
  // them, because the TAP masks them with its synchronised done, which is still high
  // for two TCK edges after the reset has cleared done.
  wire clear_result;

  assign clear_result = active & (element == 3'd0) & last_addr;

  always @(posedge run_clock) begin
    if (rst_n) begin
      if (clear_result)
        result <= {MACROS{1'b0}};
      else if (active)
        result <= result | mbist_fail;
    end
  end

  // Test modes hold the crossing to TCK idle.
  assign done = done_q & ~test_mode;

endmodule
