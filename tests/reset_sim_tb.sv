`timescale 1ns / 1ps

// The 16 KB part's top comes in through IFU_TOP.
`ifndef IFU_TOP
`define IFU_TOP mccall_ifu
`endif

// Four-state check that no control output is unknown after each reset.
module reset_sim_tb;

  // CLOCKS
  // The ring clock and TCK start at odd offsets, so that their edges drift against clk.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    forever begin
      #0.556 clk = 1'b1;
      #0.555 clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  initial begin
    #7.7;
    forever #10 tck = ~tck;
  end

  // PORTS
  logic          rst_n = 1'b0;
  wire           l2_req_valid;
  logic          l2_req_ready = 1'b1;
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

  logic          ring_rst_n = 1'b0;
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

  logic          trst_n = 1'b0;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  wire           tdo;

  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  `IFU_TOP dut (.*);

  // L2 MODEL
  // Requests are answered in order, each with four beats of NOPs after a short gap. The L2
  // side is reset with rst_n and forgets every request that it holds.
  localparam logic [31:0] NOP = 32'h0000_0013;

  int          request_count = 0;
  logic [25:0] request_addr [2];
  logic        request_id [2];
  int          beat_number = 0;
  int          gap = 0;
  int          requests_taken = 0;
  int          beats_taken = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_count = 0;
      beat_number = 0;
      gap = 0;
      l2_rsp_valid <= 1'b0;
    end else begin
      if (l2_rsp_valid && l2_rsp_ready === 1'b1) begin
        beats_taken++;
        if (beat_number == 3) begin
          request_addr[0] = request_addr[1];
          request_id[0] = request_id[1];
          request_count--;
          beat_number = 0;
          gap = 3;
        end else begin
          beat_number++;
        end
      end
      if (l2_req_valid === 1'b1 && l2_req_ready && request_count < 2) begin
        request_addr[request_count] = l2_req_addr;
        request_id[request_count] = l2_req_id;
        request_count++;
        requests_taken++;
      end
      if (gap > 0)
        gap--;
      if (request_count > 0 && gap == 0) begin
        l2_rsp_valid <= 1'b1;
        l2_rsp_id <= request_id[0];
        l2_rsp_addr <= request_addr[0];
        l2_rsp_beat <= 2'(beat_number);
        l2_rsp_data <= {4{NOP}};
      end else begin
        l2_rsp_valid <= 1'b0;
      end
    end
  end

  // CLUSTER MODEL
  // Every op returns on its own port's writeback in the next cycle. NOPs write nothing.
  int ops_issued = 0;

  always @(posedge clk) begin
    wb0_valid <= rst_n && iss0_valid === 1'b1;
    wb0_thread <= iss0_thread;
    wb0_rd <= iss0_rd;
    wb1_valid <= rst_n && iss1_valid === 1'b1;
    wb1_thread <= iss1_thread;
    wb1_rd <= iss1_rd;
    if (rst_n)
      ops_issued += int'(iss0_valid === 1'b1) + int'(iss1_valid === 1'b1);
  end

  // RING TRAFFIC
  // A read of THREAD_EN for this node and a message that passes on, three cycles apart.
  int ring_cycle = 0;
  int ring_replies = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_in_valid <= (ring_cycle % 6 == 0) || (ring_cycle % 6 == 3);
    ring_in_hop <= (ring_cycle % 6 == 0) ? 4'd0 : 4'd2;
    ring_in_resp <= 1'b0;
    ring_in_write <= 1'b0;
    ring_in_addr <= 8'h01;
    ring_in_data <= ring_cycle;
    if (ring_out_valid === 1'b1 && ring_out_resp === 1'b1)
      ring_replies++;
  end

  // TAP TRAFFIC
  // From Test-Logic-Reset to Run-Test/Idle, then IDCODE through Shift-DR and back, over and
  // over. After trst_n the sequence starts again.
  int tap_step = 0;
  int tdo_ones = 0;

  function automatic logic tms_at(int step);
    if (step < 5)
      return 1'b1;
    if (step == 6 || step == 41 || step == 42)
      return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge tck) begin
    if (!trst_n)
      tap_step = 0;
    tms <= tms_at(tap_step);
    tdi <= tap_step[0];
    tap_step = (tap_step + 1) % 44;
    if (tdo === 1'b1)
      tdo_ones++;
  end

  // CHECKS
  // Every control output is sampled at each falling edge of clk once the first reset of all
  // three domains has ended.
  // Scan outputs show each chain's last flip-flop, which is data in functional
  // use, so they are not among the control outputs.
  localparam int OUTPUTS = 6;
  localparam int PHASES = 4;

  string phase_names [PHASES] = '{"power-up reset", "core reset", "ring reset", "TAP reset"};
  int    phase = 0;
  bit    checking = 1'b0;
  int    samples [PHASES];
  int    unknowns [PHASES];
  int    unknown_count [OUTPUTS];
  int    reported = 0;

  function automatic string output_name(int index);
    case (index)
      0: return "iss0_valid";
      1: return "iss1_valid";
      2: return "l2_req_valid";
      3: return "l2_rsp_ready";
      4: return "ring_out_valid";
      5: return "tdo";
      default: return "none";
    endcase
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      logic [OUTPUTS-1:0] values;
      values = {tdo, ring_out_valid, l2_rsp_ready, l2_req_valid, iss1_valid, iss0_valid};
      samples[phase]++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(values[index])) begin
          unknowns[phase]++;
          unknown_count[index]++;
          if (reported < 10)
            $display("UNKNOWN %s is %b at %0t ps, in and after the %s", output_name(index),
                     values[index], $time, phase_names[phase]);
          reported++;
        end
      end
    end
  end

  // SEQUENCE
  task automatic traffic_note();
    $display("TRAFFIC before the %s: %0d ops issued, %0d line requests, %0d beats, %0d ring replies, %0d tdo ones",
             phase_names[phase], ops_issued, requests_taken, beats_taken, ring_replies, tdo_ones);
  endtask

  initial begin
    // Power-up: all three domains in reset together for eight TCK cycles.
    #160;
    @(negedge clk) rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;
    @(negedge tck) trst_n = 1'b1;
    checking = 1'b1;
    #1500;

    phase = 1;
    traffic_note();
    @(negedge clk) rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    #600;

    phase = 2;
    traffic_note();
    @(negedge ring_clk) ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #300;

    phase = 3;
    traffic_note();
    @(negedge tck) trst_n = 1'b0;
    repeat (5) @(negedge tck);
    trst_n = 1'b1;
    #400;

    report();
  end

  task automatic report();
    int total_samples = 0;
    int total_unknowns = 0;
    for (int index = 0; index < PHASES; index++) begin
      $display("PHASE %s: %0d samples, %0d unknown", phase_names[index], samples[index], unknowns[index]);
      total_samples += samples[index];
      total_unknowns += unknowns[index];
    end
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown_count[index] > 0)
        $display("OUTPUT %s unknown in %0d samples", output_name(index), unknown_count[index]);
    $display("TRAFFIC in all: %0d ops issued, %0d line requests, %0d beats, %0d ring replies, %0d tdo ones",
             ops_issued, requests_taken, beats_taken, ring_replies, tdo_ones);
    if (total_samples == 0 || ops_issued == 0 || ring_replies == 0 || tdo_ones == 0) begin
      $display("RESET SIM FAIL: no traffic or no samples (%0d samples, %0d ops, %0d ring replies, %0d tdo ones)",
               total_samples, ops_issued, ring_replies, tdo_ones);
      $fatal(1);
    end
    if (total_unknowns > 0) begin
      $display("RESET SIM FAIL: %0d of %0d samples of %0d control outputs unknown", total_unknowns,
               total_samples * OUTPUTS, OUTPUTS);
      $fatal(1);
    end
    $display("RESET SIM PASS: %0d samples of %0d control outputs over %0d resets, none unknown",
             total_samples * OUTPUTS, OUTPUTS, PHASES);
    $finish;
  endtask

endmodule
