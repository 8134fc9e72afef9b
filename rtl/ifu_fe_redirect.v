// Redirect port register and the BTB training word built from it.
module ifu_fe_redirect (
  input             clk,
  input             rst_n,
  input             scan_en,

  // REDIRECT PORT
  input             redir_valid,
  input      [1:0]  redir_thread,
  input             redir_flush,
  input      [29:0] redir_pc,
  input             redir_train,
  // verilator lint_off UNUSEDSIGNAL
  // The BTB keeps only the low target bits and the tag, index and slot bits of the branch.
  input      [29:0] redir_branch_pc,
  input      [29:0] redir_target,
  // verilator lint_on UNUSEDSIGNAL
  input             redir_btb_hit,
  input      [1:0]  redir_btb_counter,
  input             redir_taken,

  // FLUSH
  output reg        flush_valid,
  output reg [1:0]  flush_thread,
  output reg [29:0] flush_pc,
  output reg [3:0]  flush_hit,            // flush_valid decoded per thread

  // TRAINING
  output reg        train_valid,
  output            train_bank,
  output     [7:0]  train_index,
  output     [31:0] train_entry
);

  reg [21:0] branch_pc;
  reg        branch_hit;
  reg [1:0]  branch_counter;
  reg        branch_taken;
  reg [14:0] branch_target;

  // PORT REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      flush_valid  <= 1'b0;
      flush_hit    <= 4'd0;
      train_valid  <= 1'b0;
      flush_thread <= 2'd0;
    end else begin
      flush_valid <= redir_valid & redir_flush;
      flush_hit   <= {4{redir_valid & redir_flush}} & (4'b0001 << redir_thread);
      train_valid <= redir_valid & redir_train & (redir_btb_hit | redir_taken);
      if (redir_valid) begin
        flush_thread <= redir_thread;
      end
    end
  end

  wire redirect_clock;

  ifu_clock_gate u_redirect_gate (
    .clk         (clk),
    .enable      (redir_valid),
    .test_enable (scan_en),
    .gclk        (redirect_clock)
  );

  always @(posedge redirect_clock) begin
    flush_pc       <= redir_pc;
    branch_pc      <= redir_branch_pc[21:0];
    branch_hit     <= redir_btb_hit;
    branch_counter <= redir_btb_counter;
    branch_taken   <= redir_taken;
    branch_target  <= redir_target[14:0];
  end

  // COUNTER UPDATE
  wire [1:0] counter_up;
  wire [1:0] counter_down;
  wire [1:0] counter_new;

  assign counter_up   = (branch_counter == 2'd3) ? 2'd3 : branch_counter + 2'd1;
  assign counter_down = (branch_counter == 2'd0) ? 2'd0 : branch_counter - 2'd1;
  assign counter_new  = !branch_hit ? 2'd2 : (branch_taken ? counter_up : counter_down);

  // TRAINING WORD
  assign train_bank  = branch_pc[4];
  assign train_index = {branch_pc[9:5], branch_pc[3:1]};
  assign train_entry = {flush_thread, counter_new, branch_pc[0], branch_pc[21:10], branch_target};

endmodule
