// Line request register and response beat register of the L2 port.
module ifu_fe_refill (
  input              clk,
  input              rst_n,
  input              scan_en,

  // L2 PORT
  output reg         l2_req_valid,
  input              l2_req_ready,
  output reg [25:0]  l2_req_addr,
  output             l2_req_id,
  input              l2_rsp_valid,
  output reg         l2_rsp_ready,
  input              l2_rsp_id,
  input      [25:0]  l2_rsp_addr,
  input      [1:0]   l2_rsp_beat,
  input      [127:0] l2_rsp_data,
  input              l2_rsp_error,

  // MISS REGISTERS
  input      [1:0]   request_pending,
  input      [51:0]  miss_line,
  output     [1:0]   request_load,
  output     [1:0]   request_held,

  // RESPONSE BEAT
  output reg         beat_valid,
  output reg         beat_bank,
  output reg [25:0]  beat_line,
  output reg [1:0]   beat_number,
  output reg [127:0] beat_data,
  output reg         beat_error,

  output reg         ev_miss
);

  // REQUEST REGISTER
  // Bank 0 is loaded first when both banks wait. A new request is loaded only into an
  // empty register, so l2_req_ready reaches nothing but the valid flop and ev_miss.
  assign request_load[0] = !l2_req_valid & request_pending[0];
  assign request_load[1] = !l2_req_valid & !request_pending[0] & request_pending[1];
  assign request_held[0] = l2_req_valid & !l2_req_addr[0];
  assign request_held[1] = l2_req_valid & l2_req_addr[0];
  assign l2_req_id       = l2_req_addr[0];

  always @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      ev_miss      <= 1'b0;
    end else begin
      ev_miss <= l2_req_valid & l2_req_ready;
      if (l2_req_valid) begin
        l2_req_valid <= !l2_req_ready;
      end else begin
        l2_req_valid <= |request_pending;
      end
    end
  end

  wire request_clock;

  ifu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (!rst_n | request_load[0] | request_load[1]),
    .test_enable (scan_en),
    .gclk        (request_clock)
  );

  always @(posedge request_clock) begin
    if (!rst_n) begin
      l2_req_addr <= 26'd0;
    end else if (request_load[0]) begin
      l2_req_addr <= miss_line[25:0];
    end else if (request_load[1]) begin
      l2_req_addr <= miss_line[51:26];
    end
  end

  // RESPONSE REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      l2_rsp_ready <= 1'b0;
      beat_valid   <= 1'b0;
    end else begin
      l2_rsp_ready <= 1'b1;
      beat_valid   <= l2_rsp_valid & l2_rsp_ready;
    end
  end

  wire beat_clock;

  ifu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (l2_rsp_valid),
    .test_enable (scan_en),
    .gclk        (beat_clock)
  );

  always @(posedge beat_clock) begin
    beat_bank   <= l2_rsp_id;
    beat_line   <= l2_rsp_addr;
    beat_number <= l2_rsp_beat;
    beat_data   <= l2_rsp_data;
    beat_error  <= l2_rsp_error;
  end

endmodule
