// Open rate of every clock gate over the workload's measured window.
module gate_activity (
  input clk,
  input enable,
  input test_enable
);

  longint from_ns;
  longint to_ns;
  longint cycles;
  longint open;

  initial begin
    from_ns = 0;
    to_ns   = 0;
    cycles  = 0;
    open    = 0;
    if (!$value$plusargs("gate_from_ns=%d", from_ns) || !$value$plusargs("gate_to_ns=%d", to_ns))
      $fatal(1, "gate_activity needs +gate_from_ns and +gate_to_ns");
  end

  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      cycles <= cycles + 1;
      if (enable | test_enable)
        open <= open + 1;
    end
  end

  final begin
    if (cycles == 0)
      $display("GATE %m no cycles in the window");
    else
      $display("GATE %m open %0d of %0d", open, cycles);
  end

endmodule

bind ifu_clock_gate gate_activity u_gate_activity (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
