// Issue select of up to two window heads by op count, with op counts and epochs.
module ifu_be_issue_select (
  input        clk,
  input        rst_n,
  input        mbist_active,
  input        single_issue,
  input  [3:0] flush,            // one bit per thread
  input  [3:0] head_valid,
  input  [3:0] operands_free,
  input        return0_valid,
  input  [1:0] return0_thread,
  input        return1_valid,
  input  [1:0] return1_thread,
  output [3:0] first,            // one-hot thread for port 0
  output [3:0] second,           // one-hot thread for port 1
  output [3:0] issued,
  output [3:0] epoch
);

  wire [15:0] op_count;          // thread t at [4t+3:4t], 0 to 8
  reg  [1:0]  pointer_q;         // round-robin start for equal counts

  // READY HEADS
  wire [3:0] ready;

  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : gen_ready
      assign ready[t] = head_valid[t] & operands_free[t] & ~op_count[4*t+3] & ~flush[t] & ~mbist_active;
    end
  endgenerate

  // RANKING
  // ahead[4j+t] is set when thread j beats thread t: a lower op count, or an
  // equal count with j nearer the pointer. The compares use registered state
  // only, so they settle while the operand checks are still running.
  wire [15:0] ahead;

  genvar j;
  generate
    for (t = 0; t < 4; t = t + 1) begin : gen_rank_row
      for (j = 0; j < 4; j = j + 1) begin : gen_rank_column
        if (j == t) begin : gen_self
          assign ahead[4*j+t] = 1'b0;
        end else begin : gen_pair
          localparam [1:0] INDEX_J = j;
          localparam [1:0] INDEX_T = t;
          wire [1:0] distance_j = INDEX_J - pointer_q;
          wire [1:0] distance_t = INDEX_T - pointer_q;
          wire [3:0] count_j    = op_count[4*j +: 4];
          wire [3:0] count_t    = op_count[4*t +: 4];
          assign ahead[4*j+t] = (count_j < count_t) | ((count_j == count_t) & (distance_j < distance_t));
        end
      end
    end
  endgenerate

  // PICKS
  generate
    for (t = 0; t < 4; t = t + 1) begin : gen_pick
      wire [3:0] beaten = ready & {ahead[12+t], ahead[8+t], ahead[4+t], ahead[t]};
      wire       none   = (beaten == 4'b0000);
      wire       single = (beaten == 4'b0001) | (beaten == 4'b0010) | (beaten == 4'b0100) | (beaten == 4'b1000);
      assign first[t]  = ready[t] & none;
      assign second[t] = ready[t] & single;
    end
  endgenerate

  // SINGLE_ISSUE keeps every window and scoreboard to the port 0 pick, and
  // the port 1 slot drops its pick as invalid.
  assign issued = first | (second & {4{~single_issue}});

  // POINTER
  wire [1:0] first_thread = {first[3] | first[2], first[3] | first[1]};

  always @(posedge clk) begin
    if (!rst_n)
      pointer_q <= 2'd0;
    else if (first != 4'b0000)
      pointer_q <= first_thread + 2'd1;
  end

  // OP COUNTS AND EPOCHS
  // Returns apply to the registered count, saturating at zero, before the
  // select adds its op, so a stray return never wraps the count.
  generate
    for (t = 0; t < 4; t = t + 1) begin : gen_count
      reg  [3:0] count_q;
      reg        epoch_q;
      wire       hit0    = return0_valid & (return0_thread == t);
      wire       hit1    = return1_valid & (return1_thread == t);
      wire [1:0] returns = {1'b0, hit0} + {1'b0, hit1};
      wire [3:0] drained = (count_q > {2'b00, returns}) ? count_q - {2'b00, returns} : 4'd0;

      always @(posedge clk) begin
        if (!rst_n || flush[t])
          count_q <= 4'd0;
        else
          count_q <= drained + {3'b000, issued[t]};
      end

      always @(posedge clk) begin
        if (!rst_n)
          epoch_q <= 1'b0;
        else if (flush[t])
          epoch_q <= ~epoch_q;
      end

      assign op_count[4*t +: 4] = count_q;
      assign epoch[t]           = epoch_q;
    end
  endgenerate

endmodule
