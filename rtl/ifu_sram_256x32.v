// Branch target buffer macro of one bank, with its MBIST input mux and compare.
module ifu_sram_256x32 (
  input             clk,
  input             ce,
  input             we,
  input      [7:0]  addr,
  input      [31:0] wdata,
  output     [31:0] rdata,
  input             mbist_en,
  input             mbist_ce,
  input             mbist_we,
  input      [7:0]  mbist_addr,
  input             mbist_data,
  input             mbist_expect,
  output reg        mbist_fail
);

  // MBIST INPUT MUX
  wire        macro_ce;
  wire        macro_we;
  wire [7:0]  macro_addr;
  wire [31:0] macro_wdata;

  assign macro_ce    = mbist_en ? mbist_ce : ce;
  assign macro_we    = mbist_en ? mbist_we : we;
  assign macro_addr  = mbist_en ? mbist_addr : addr;
  assign macro_wdata = mbist_en ? {32{mbist_data}} : wdata;

  fakeram7_256x32 u_macro (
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
    read_pending <= mbist_en & mbist_ce & ~mbist_we;
    mbist_fail   <= read_pending & (rdata != {32{mbist_expect}});
  end

endmodule
