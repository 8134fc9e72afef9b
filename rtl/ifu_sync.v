// Two-flop synchroniser for one level signal from another clock domain.
module ifu_sync (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  reg meta;
  reg sync;

  always @(posedge clk) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= d;
      sync <= meta;
    end
  end

  assign q = sync;

endmodule
