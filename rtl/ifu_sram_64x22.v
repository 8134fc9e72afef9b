// Cache tag macro of one way of a 16 KB part bank, with its MBIST input mux and compare.
module ifu_sram_64x22 (
  input             clk,
  input             ce,
  input             we,
  input      [5:0]  addr,
  input      [21:0] wdata,
  output     [21:0] rdata,
  input             mbist_en,
  input             mbist_ce,
  input             mbist_we,
  input      [7:0]  mbist_addr,
  input             mbist_data,
  input             mbist_expect,
  output reg        mbist_fail
);

  // MBIST INPUT MUX
  // Ops above row 63 are dropped, because the controller sweeps 256 addresses.
  wire        mbist_in_range;
  wire        macro_ce;
  wire        macro_we;
  wire [5:0]  macro_addr;
  wire [21:0] macro_wdata;

  assign mbist_in_range = (mbist_addr[7:6] == 2'b00);
  assign macro_ce       = mbist_en ? (mbist_ce & mbist_in_range) : ce;
  assign macro_we       = mbist_en ? mbist_we : we;
  assign macro_addr     = mbist_en ? mbist_addr[5:0] : addr;
  assign macro_wdata    = mbist_en ? {22{mbist_data}} : wdata;

  fakeram_64x22 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // MBIST COMPARE
  reg read_pending;

  always @(posedge clk) begin
    read_pending <= mbist_en & mbist_ce & ~mbist_we & mbist_in_range;
    mbist_fail   <= read_pending & (rdata != {22{mbist_expect}});
  end

endmodule
