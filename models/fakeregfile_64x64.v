// Simulation model of the kit's fakeregfile_64x64 1R1W register file macro.
module fakeregfile_64x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output [63:0] rdata_out,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  macro_memory #(
    .WIDTH        (64),
    .DEPTH        (64),
    .ADDRESS_BITS (6),
    .WRITE_MASK   (1)
  ) u_memory (
    .read_clk      (rclk),
    .read_enable   (ren_in),
    .read_address  (raddr_in),
    .read_data     (rdata_out),
    .write_clk     (wclk),
    .write_enable  (wen_in),
    .write_address (waddr_in),
    .write_data    (wdata_in),
    .write_mask    (wmask_in)
  );

endmodule
