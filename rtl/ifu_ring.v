// Register ring access: the node on ring_clk and the registers on clk.
module ifu_ring #(
  parameter [31:0] BLOCK_ID = 32'h4946_5531
) (
  input          clk,
  input          rst_n,
  input          test_mode,
  input          scan_en,

  // REGISTER RING
  input          ring_clk,
  input          ring_rst_n,
  input          ring_in_valid,
  input  [3:0]   ring_in_hop,
  input          ring_in_resp,
  input          ring_in_write,
  input          ring_in_error,
  input  [7:0]   ring_in_addr,
  input  [31:0]  ring_in_data,
  output         ring_out_valid,
  output [3:0]   ring_out_hop,
  output         ring_out_resp,
  output         ring_out_write,
  output         ring_out_error,
  output [7:0]   ring_out_addr,
  output [31:0]  ring_out_data,

  // REGISTER FIELDS
  output [3:0]   thread_en,
  output         no_predict,
  output         single_issue,
  input  [119:0] thread_pc,
  input  [1:0]   ev_issue,
  input          ev_redirect,
  input          ev_miss
);

  // HANDSHAKE BETWEEN DOMAINS
  wire        req;
  wire        req_write;
  wire [7:0]  req_addr;
  wire [31:0] req_data;
  wire        ack;
  wire        ack_error;
  wire [31:0] ack_data;
  wire        core_down;

  ifu_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_hop    (ring_in_hop),
    .ring_in_resp   (ring_in_resp),
    .ring_in_write  (ring_in_write),
    .ring_in_error  (ring_in_error),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_hop   (ring_out_hop),
    .ring_out_resp  (ring_out_resp),
    .ring_out_write (ring_out_write),
    .ring_out_error (ring_out_error),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .ack            (ack),
    .ack_error      (ack_error),
    .ack_data       (ack_data),
    .core_down      (core_down)
  );

  ifu_ring_regs #(
    .BLOCK_ID (BLOCK_ID)
  ) u_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_data     (req_data),
    .ack          (ack),
    .ack_error    (ack_error),
    .ack_data     (ack_data),
    .core_down    (core_down),
    .thread_en    (thread_en),
    .no_predict   (no_predict),
    .single_issue (single_issue),
    .thread_pc    (thread_pc),
    .ev_issue     (ev_issue),
    .ev_redirect  (ev_redirect),
    .ev_miss      (ev_miss)
  );

endmodule
