// Simulation model of the kit's fakeram7_256x32 single-port SRAM macro.
module fakeram7_256x32 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [31:0] wd_in,
  output [31:0] rd_out
);

  macro_memory #(
    .WIDTH        (32),
    .DEPTH        (256),
    .ADDRESS_BITS (8)
  ) u_memory (
    .read_clk      (clk),
    .read_enable   (ce_in & ~we_in),
    .read_address  (addr_in),
    .read_data     (rd_out),
    .write_clk     (clk),
    .write_enable  (ce_in & we_in),
    .write_address (addr_in),
    .write_data    (wd_in),
    .write_mask    ({32{1'b1}})
  );

endmodule
