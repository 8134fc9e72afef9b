// Simulation model of the kit's fakeram_64x22 single-port SRAM macro.
module fakeram_64x22 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [5:0]  addr_in,
  input  [21:0] wd_in,
  output [21:0] rd_out
);

  macro_memory #(
    .WIDTH        (22),
    .DEPTH        (64),
    .ADDRESS_BITS (6)
  ) u_memory (
    .read_clk      (clk),
    .read_enable   (ce_in & ~we_in),
    .read_address  (addr_in),
    .read_data     (rd_out),
    .write_clk     (clk),
    .write_enable  (ce_in & we_in),
    .write_address (addr_in),
    .write_data    (wd_in),
    .write_mask    ({22{1'b1}})
  );

endmodule
