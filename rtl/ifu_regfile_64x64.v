// One register file copy (1R1W macro), with its MBIST input mux and compare.
module ifu_regfile_64x64 (
  input             clk,
  input             ren,
  input      [5:0]  raddr,
  output     [63:0] rdata,
  input             wen,
  input      [5:0]  waddr,
  input      [63:0] wdata,
  input      [63:0] wmask,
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
  wire        macro_ren;
  wire        macro_wen;
  wire [5:0]  macro_raddr;
  wire [5:0]  macro_waddr;
  wire [63:0] macro_wdata;
  wire [63:0] macro_wmask;

  assign mbist_in_range = (mbist_addr[7:6] == 2'b00);
  assign macro_ren      = mbist_en ? (mbist_ce & ~mbist_we & mbist_in_range) : ren;
  assign macro_wen      = mbist_en ? (mbist_ce & mbist_we & mbist_in_range) : wen;
  assign macro_raddr    = mbist_en ? mbist_addr[5:0] : raddr;
  assign macro_waddr    = mbist_en ? mbist_addr[5:0] : waddr;
  assign macro_wdata    = mbist_en ? {64{mbist_data}} : wdata;
  assign macro_wmask    = mbist_en ? {64{1'b1}} : wmask;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

  // MBIST COMPARE
  reg read_pending;

  always @(posedge clk) begin
    read_pending <= mbist_en & mbist_ce & ~mbist_we & mbist_in_range;
    mbist_fail   <= read_pending & (rdata != {64{mbist_expect}});
  end

endmodule
