// Cache tag macro of one bank, with its MBIST input mux and compare.
module ifu_sram_32x46 (
  input             clk,
  input             ce,
  input             we,
  input      [4:0]  addr,
  input      [45:0] wdata,
  output     [45:0] rdata,
  input             mbist_en,
  input             mbist_ce,
  input             mbist_we,
  input      [7:0]  mbist_addr,
  input             mbist_data,
  input             mbist_expect,
  output reg        mbist_fail
);

  // MBIST INPUT MUX
  // Ops above row 31 are dropped, because the controller sweeps 256 addresses.
  wire        mbist_in_range;
  wire        macro_ce;
  wire        macro_we;
  wire [4:0]  macro_addr;
  wire [45:0] macro_wdata;

  assign mbist_in_range = (mbist_addr[7:5] == 3'b000);
  assign macro_ce       = mbist_en ? (mbist_ce & mbist_in_range) : ce;
  assign macro_we       = mbist_en ? mbist_we : we;
  assign macro_addr     = mbist_en ? mbist_addr[4:0] : addr;
  assign macro_wdata    = mbist_en ? {46{mbist_data}} : wdata;

  fakeram_32x46 u_macro (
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
    mbist_fail   <= read_pending & (rdata != {46{mbist_expect}});
  end

endmodule
