// Register ring node on ring_clk, handing accesses for this block to the core domain.
module ifu_ring_node (
  input             ring_clk,
  input             ring_rst_n,

  // RING IN AND OUT
  input             ring_in_valid,
  input      [3:0]  ring_in_hop,
  input             ring_in_resp,
  input             ring_in_write,
  input             ring_in_error,
  input      [7:0]  ring_in_addr,
  input      [31:0] ring_in_data,
  output reg        ring_out_valid,
  output reg [3:0]  ring_out_hop,
  output reg        ring_out_resp,
  output reg        ring_out_write,
  output reg        ring_out_error,
  output reg [7:0]  ring_out_addr,
  output reg [31:0] ring_out_data,

  // CORE HANDSHAKE
  output reg        req,
  output reg        req_write,
  output reg [7:0]  req_addr,
  output reg [31:0] req_data,
  input             ack,
  input             ack_error,
  input      [31:0] ack_data,
  input             core_down
);

  localparam IDLE    = 2'd0;
  localparam WAIT    = 2'd1;
  localparam DRAIN   = 2'd2;
  localparam RESPOND = 2'd3;

  // SYNCHRONISERS
  wire ack_sync;
  wire core_down_sync;

  ifu_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  ifu_sync u_down_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_down),
    .q     (core_down_sync)
  );

  // INPUT REGISTER
  reg        in_valid;
  reg [3:0]  in_hop;
  reg        in_resp;
  reg        in_write;
  reg        in_error;
  reg [7:0]  in_addr;
  reg [31:0] in_data;

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= ring_in_valid;
    in_hop   <= ring_in_hop;
    in_resp  <= ring_in_resp;
    in_write <= ring_in_write;
    in_error <= ring_in_error;
    in_addr  <= ring_in_addr;
    in_data  <= ring_in_data;
  end

  // MESSAGE DECODE
  reg [1:0] state;
  reg [1:0] step_count;
  reg       resp_error;

  wire for_node;
  wire accept;
  wire refuse;
  wire respond;

  assign for_node = in_valid & ~in_resp & (in_hop == 4'd0);
  assign accept   = for_node & (state == IDLE);
  assign refuse   = for_node & ~accept;
  assign respond  = (state == RESPOND) & ~in_valid;

  // ACCESS STATE
  // WAIT skips its first core_down sample, which was taken before req rose.
  // After an abort the core may still take the dropped request and raise ack
  // within a few clk cycles, so DRAIN looks at ack only two edges later.
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state      <= IDLE;
      req        <= 1'b0;
      step_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            req        <= 1'b1;
            req_write  <= in_write;
            req_addr   <= in_addr;
            req_data   <= in_data;
            step_count <= 2'd0;
            state      <= WAIT;
          end
        end
        WAIT: begin
          if (ack_sync) begin
            req        <= 1'b0;
            resp_error <= ack_error;
            step_count <= 2'd0;
            state      <= DRAIN;
            if (!req_write)
              req_data <= ack_data;
          end else if (step_count == 2'd0) begin
            step_count <= 2'd1;
          end else if (core_down_sync) begin
            req        <= 1'b0;
            resp_error <= 1'b1;
            step_count <= 2'd0;
            state      <= DRAIN;
            if (!req_write)
              req_data <= 32'd0;
          end
        end
        DRAIN: begin
          if (step_count != 2'd2)
            step_count <= step_count + 2'd1;
          else if (!ack_sync)
            state <= RESPOND;
        end
        default: begin
          if (respond)
            state <= IDLE;
        end
      endcase
    end
  end

  // OUTPUT REGISTER
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_hop   <= 4'd0;
      ring_out_resp  <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_error <= 1'b0;
      ring_out_addr  <= 8'd0;
      ring_out_data  <= 32'd0;
    end else if (refuse) begin
      ring_out_valid <= 1'b1;
      ring_out_hop   <= 4'd0;
      ring_out_resp  <= 1'b1;
      ring_out_write <= in_write;
      ring_out_error <= 1'b1;
      ring_out_addr  <= in_addr;
      ring_out_data  <= in_write ? in_data : 32'd0;
    end else if (in_valid && !for_node) begin
      ring_out_valid <= 1'b1;
      ring_out_hop   <= in_resp ? in_hop : in_hop - 4'd1;
      ring_out_resp  <= in_resp;
      ring_out_write <= in_write;
      ring_out_error <= in_error;
      ring_out_addr  <= in_addr;
      ring_out_data  <= in_data;
    end else if (respond) begin
      ring_out_valid <= 1'b1;
      ring_out_hop   <= 4'd0;
      ring_out_resp  <= 1'b1;
      ring_out_write <= req_write;
      ring_out_error <= resp_error;
      ring_out_addr  <= req_addr;
      ring_out_data  <= req_data;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_hop   <= 4'd0;
      ring_out_resp  <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_error <= 1'b0;
      ring_out_addr  <= 8'd0;
      ring_out_data  <= 32'd0;
    end
  end

endmodule
