// Simulation model of the kit's fakeram_32x46 single-port SRAM macro.
module fakeram_32x46 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [4:0]  addr_in,
  input  [45:0] wd_in,
  output [45:0] rd_out
);

  macro_memory #(
    .WIDTH        (46),
    .DEPTH        (32),
    .ADDRESS_BITS (5)
  ) u_memory (
    .read_clk      (clk),
    .read_enable   (ce_in & ~we_in),
    .read_address  (addr_in),
    .read_data     (rd_out),
    .write_clk     (clk),
    .write_enable  (ce_in & we_in),
    .write_address (addr_in),
    .write_data    (wd_in),
    .write_mask    ({46{1'b1}})
  );

endmodule
