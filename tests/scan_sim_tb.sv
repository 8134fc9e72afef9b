`timescale 1ns / 1ps

// The 16 KB part's top comes in through IFU_TOP.
`ifndef IFU_TOP
`define IFU_TOP mccall_ifu
`endif

// Shift through every scan chain of a netlist, checked against the scan description.
module scan_sim_tb;

  // TESTER CLOCK
  // The clock ports that the scan description lists for shift take one tester
  // clock at its shift period, and the others stay low.
  logic       tester_clock = 1'b0;
  logic [2:0] shift_clocks = '0;               // clk, ring_clk, tck
  int         period_ps = 0;

  // PORTS
  logic          rst_n = 1'b1;
  wire           l2_req_valid;
  logic          l2_req_ready = 1'b0;
  wire  [25:0]   l2_req_addr;
  wire           l2_req_id;
  logic          l2_rsp_valid = 1'b0;
  wire           l2_rsp_ready;
  logic          l2_rsp_id = 1'b0;
  logic [25:0]   l2_rsp_addr = '0;
  logic [1:0]    l2_rsp_beat = '0;
  logic [127:0]  l2_rsp_data = '0;
  logic          l2_rsp_error = 1'b0;

  wire           iss0_valid;
  wire  [1:0]    iss0_thread;
  wire           iss0_epoch;
  wire  [29:0]   iss0_pc;
  wire  [3:0]    iss0_class;
  wire  [3:0]    iss0_funct;
  wire  [4:0]    iss0_rd;
  wire  [31:0]   iss0_imm;
  wire  [31:0]   iss0_rs1_data;
  wire  [31:0]   iss0_rs2_data;
  wire           iss0_btb_hit;
  wire  [1:0]    iss0_btb_counter;
  wire           iss0_pred_taken;
  wire  [29:0]   iss0_pred_target;
  wire           iss1_valid;
  wire  [1:0]    iss1_thread;
  wire           iss1_epoch;
  wire  [29:0]   iss1_pc;
  wire  [3:0]    iss1_class;
  wire  [3:0]    iss1_funct;
  wire  [4:0]    iss1_rd;
  wire  [31:0]   iss1_imm;
  wire  [31:0]   iss1_rs1_data;
  wire  [31:0]   iss1_rs2_data;
  wire           iss1_btb_hit;
  wire  [1:0]    iss1_btb_counter;
  wire           iss1_pred_taken;
  wire  [29:0]   iss1_pred_target;

  logic          wb0_valid = 1'b0;
  logic [1:0]    wb0_thread = '0;
  logic [4:0]    wb0_rd = '0;
  logic          wb0_we = 1'b0;
  logic [31:0]   wb0_data = '0;
  logic          wb1_valid = 1'b0;
  logic [1:0]    wb1_thread = '0;
  logic [4:0]    wb1_rd = '0;
  logic          wb1_we = 1'b0;
  logic [31:0]   wb1_data = '0;

  logic          redir_valid = 1'b0;
  logic [1:0]    redir_thread = '0;
  logic          redir_flush = 1'b0;
  logic [29:0]   redir_pc = '0;
  logic          redir_train = 1'b0;
  logic [29:0]   redir_branch_pc = '0;
  logic          redir_btb_hit = 1'b0;
  logic [1:0]    redir_btb_counter = '0;
  logic          redir_taken = 1'b0;
  logic [29:0]   redir_target = '0;

  logic          ring_rst_n = 1'b1;
  logic          ring_in_valid = 1'b0;
  logic [3:0]    ring_in_hop = '0;
  logic          ring_in_resp = 1'b0;
  logic          ring_in_write = 1'b0;
  logic          ring_in_error = 1'b0;
  logic [7:0]    ring_in_addr = '0;
  logic [31:0]   ring_in_data = '0;
  wire           ring_out_valid;
  wire  [3:0]    ring_out_hop;
  wire           ring_out_resp;
  wire           ring_out_write;
  wire           ring_out_error;
  wire  [7:0]    ring_out_addr;
  wire  [31:0]   ring_out_data;

  logic          trst_n = 1'b1;
  logic          tms = 1'b0;
  logic          tdi = 1'b0;
  wire           tdo;

  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  `IFU_TOP dut (
    .clk      (tester_clock & shift_clocks[0]),
    .ring_clk (tester_clock & shift_clocks[1]),
    .tck      (tester_clock & shift_clocks[2]),
    .*
  );

  // SCAN DESCRIPTION
  // The make rule turns the scan description into plusargs: the shift settings
  // (+shift_period_ps=10000 +shift_scan_en=1 +shift_test_mode=1 +shift_clocks=7) and each
  // chain's flop count and inversion (+length3=680 +inverted3=0). It also writes
  // scan_cells.svh, a check_cell call for the scan input of every cell of every chain.
  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 2000;
  localparam int WINDOW = 256;
  localparam int MARGIN = 64;                 // a chain this much longer than described is still measured

  int length [CHAINS];
  int inverted [CHAINS];
  int longest = 0;
  int cycles;
  int cells_checked [CHAINS];
  int cells_wrong [CHAINS];
  string first_wrong_cell [CHAINS];

  // PATTERN
  // Each chain gets its own xorshift sequence, so that no two chains carry the same bits.
  bit   in_bits [CHAINS][MAX_LENGTH + WINDOW + MARGIN];
  logic out_bits [CHAINS][MAX_LENGTH + WINDOW + MARGIN];

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // SHIFT
  // scan_out is sampled before the rising edge at which the next bit goes in, so the bit put
  // in at cycle k comes out at cycle k + length.
  task automatic shift();
    bit [31:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tester_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        in_bits[chain][cycle] = state[chain][16];
        out_bits[chain][cycle] = scan_out[chain];
        scan_in[chain] = in_bits[chain][cycle];
      end
    end
  endtask

  // CELLS
  // The cells are read in the low phase after one more rising edge, with every lockup
  // latch open. The scan input of a cell behind f flops then carries the bit put in
  // f - 1 cycles before the last one, and that of the first cell the last one itself.
  // The inversions of the input path and of the cells ahead are in parity.
  function automatic void check_cell(int chain, int position, int flops_before, int parity,
                                     logic value, string cell_name);
    bit expected = in_bits[chain][cycles - (flops_before > 0 ? flops_before : 1)] ^ parity[0];
    cells_checked[chain]++;
    if (value !== expected) begin
      cells_wrong[chain]++;
      if (first_wrong_cell[chain] == "")
        first_wrong_cell[chain] = $sformatf("cell %0d (%0s) has %b, expected %b", position, cell_name,
                                            value, expected);
    end
  endfunction

  task automatic check_cells();
`include "scan_cells.svh"
  endtask

  // The delay and polarity at which the last WINDOW cycles of a chain match its input, or -1.
  function automatic int measured_delay(int chain, output int polarity);
    for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int cycle = cycles - WINDOW; cycle < cycles && match; cycle++)
          if (out_bits[chain][cycle] !== (in_bits[chain][cycle - delay] ^ flip[0]))
            match = 1'b0;
        if (match) begin
          polarity = flip;
          return delay;
        end
      end
    end
    polarity = -1;
    return -1;
  endfunction

  // CHECK
  initial begin
    int failures = 0;
    int unknown;
    int wrong;
    int delay;
    int polarity;

    if (!$value$plusargs("shift_period_ps=%d", period_ps) || !$value$plusargs("shift_clocks=%d", shift_clocks) ||
        !$value$plusargs("shift_scan_en=%d", scan_en) || !$value$plusargs("shift_test_mode=%d", test_mode)) begin
      $display("SCAN SIM FAIL: no shift period, clocks, scan_en or test_mode in the plusargs");
      $fatal(1);
    end
    if (period_ps < 2) begin
      $display("SCAN SIM FAIL: a shift period of %0d ps", period_ps);
      $fatal(1);
    end
    fork
      forever #(period_ps / 2000.0) tester_clock = ~tester_clock;
    join_none

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $display("SCAN SIM FAIL: no length or inversion of chain %0d in the plusargs", chain);
        $fatal(1);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN SIM FAIL: chain %0d has a length of %0d", chain, length[chain]);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + WINDOW + MARGIN;

    repeat (4) @(negedge tester_clock);
    shift();
    @(negedge tester_clock);
    #(period_ps / 4000.0);
    check_cells();

    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown = 0;
      wrong = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(out_bits[chain][cycle]))
          unknown++;
        else if (out_bits[chain][cycle] != (in_bits[chain][cycle - length[chain]] ^ inverted[chain][0]))
          wrong++;
      end
      if (unknown == 0 && wrong == 0 && cells_wrong[chain] == 0 && cells_checked[chain] >= length[chain]) begin
        $display("CHAIN %0d PASS: %0d flops, %s, %0d bits compared, %0d cells in order", chain, length[chain],
                 inverted[chain] ? "inverted" : "not inverted", cycles - length[chain], cells_checked[chain]);
        continue;
      end

      failures++;
      if (unknown > 0 || wrong > 0) begin
        delay = measured_delay(chain, polarity);
        $display("CHAIN %0d FAIL: described as %0d flops, %s; %0d bits wrong and %0d unknown of %0d; measured %0s",
                 chain, length[chain], inverted[chain] ? "inverted" : "not inverted", wrong, unknown,
                 cycles - length[chain],
                 delay < 0 ? "no delay that matches" :
                   $sformatf("%0d flops, %s", delay, polarity ? "inverted" : "not inverted"));
      end
      if (cells_wrong[chain] > 0)
        $display("CHAIN %0d FAIL: %0d of %0d cells differ from the description; the first, %0s",
                 chain, cells_wrong[chain], cells_checked[chain], first_wrong_cell[chain]);
      else if (cells_checked[chain] < length[chain])
        $display("CHAIN %0d FAIL: %0d cells checked for %0d flops", chain, cells_checked[chain], length[chain]);
    end

    if (failures > 0) begin
      $display("SCAN SIM FAIL: %0d of %0d chains differ from the scan description", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN SIM PASS: %0d chains of up to %0d flops shifted %0d cycles at %0d ps, lengths, inversions and cells as described",
             CHAINS, longest, cycles, period_ps);
    $finish;
  end

endmodule
