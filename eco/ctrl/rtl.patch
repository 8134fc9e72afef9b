diff --git a/rtl/ifu_backend.v b/rtl/ifu_backend.v
index e9c6285..c8e2fbc 100644
--- a/rtl/ifu_backend.v
+++ b/rtl/ifu_backend.v
@@ -30,6 +30,9 @@ module ifu_backend #(
   input         flush_valid,
   input  [1:0]  flush_thread,
 
+  // CONTROL
+  input         single_issue,
+
   // MBIST
   input         mbist_active,
   input         mbist_en,
@@ -241,6 +244,7 @@ module ifu_backend #(
     .clk            (clk),
     .rst_n          (rst_n),
     .mbist_active   (mbist_active),
+    .single_issue   (single_issue),
     .flush          (flush),
     .head_valid     (head_valid),
     .operands_free  (operands_free),
@@ -315,6 +319,7 @@ module ifu_backend #(
     .clk               (clk),
     .rst_n             (rst_n),
     .select            (first),
+    .enable            (1'b1),
     .heads             (heads),
     .epochs            (epoch),
     .selected          (selected0),
@@ -357,6 +362,7 @@ module ifu_backend #(
     .clk               (clk),
     .rst_n             (rst_n),
     .select            (second),
+    .enable            (~single_issue),
     .heads             (heads),
     .epochs            (epoch),
     .selected          (selected1),
diff --git a/rtl/ifu_be_issue_select.v b/rtl/ifu_be_issue_select.v
index a2136a0..b2e106d 100644
--- a/rtl/ifu_be_issue_select.v
+++ b/rtl/ifu_be_issue_select.v
@@ -3,6 +3,7 @@ module ifu_be_issue_select (
   input        clk,
   input        rst_n,
   input        mbist_active,
+  input        single_issue,
   input  [3:0] flush,            // one bit per thread
   input  [3:0] head_valid,
   input  [3:0] operands_free,
@@ -65,7 +66,9 @@ module ifu_be_issue_select (
     end
   endgenerate
 
-  assign issued = first | second;
+  // SINGLE_ISSUE keeps every window and scoreboard to the port 0 pick, and
+  // the port 1 slot drops its pick as invalid.
+  assign issued = first | (second & {4{~single_issue}});
 
   // POINTER
   wire [1:0] first_thread = {first[3] | first[2], first[3] | first[1]};
diff --git a/rtl/ifu_be_operand_stage.v b/rtl/ifu_be_operand_stage.v
index cab1ba9..65b1b8b 100644
--- a/rtl/ifu_be_operand_stage.v
+++ b/rtl/ifu_be_operand_stage.v
@@ -5,6 +5,7 @@ module ifu_be_operand_stage (
 
   // SELECT
   input  [3:0]               select,          // one-hot thread
+  input                      enable,          // the pick is issued
   input  [475:0]             heads,           // thread t at [119t+118:119t]
   input  [3:0]               epochs,
   output                     selected,        // an op is in R1
@@ -85,7 +86,7 @@ module ifu_be_operand_stage (
       r1_valid_q <= 1'b0;
       r1_reads_q <= 2'b00;
     end else begin
-      r1_valid_q <= picked_valid;
+      r1_valid_q <= picked_valid & enable;
       r1_reads_q <= picked_reads;
     end
   end
diff --git a/rtl/ifu_fe_btb.v b/rtl/ifu_fe_btb.v
index 12b4b15..8f4597a 100644
--- a/rtl/ifu_fe_btb.v
+++ b/rtl/ifu_fe_btb.v
@@ -8,6 +8,7 @@ module ifu_fe_btb (
   input         f0_read,
   input         f0_valid,
   input  [7:0]  f0_index,
+  input         no_predict,
 
   // TRAINING
   input         train_valid,
@@ -62,11 +63,13 @@ module ifu_fe_btb (
     .mbist_fail   (mbist_fail)
   );
 
+  // A lookup that starts while prediction is off is not done, so its fetch
+  // sees no hit.
   always @(posedge clk) begin
     if (!rst_n) begin
       lookup_done <= 1'b0;
     end else begin
-      lookup_done <= f0_valid & !train_valid;
+      lookup_done <= f0_valid & !train_valid & !no_predict;
     end
   end
 
diff --git a/rtl/ifu_frontend.v b/rtl/ifu_frontend.v
index babdcd9..b9b94d9 100644
--- a/rtl/ifu_frontend.v
+++ b/rtl/ifu_frontend.v
@@ -33,6 +33,7 @@ module ifu_frontend #(
 
   // THREAD CONTROL
   input  [3:0]   thread_en,
+  input          no_predict,
   input  [15:0]  win_count,
 
   // MBIST
@@ -261,6 +262,7 @@ module ifu_frontend #(
         .f0_read      (f0_read[b]),
         .f0_valid     (f0_valid[b]),
         .f0_index     (f0_index[8*b +: 8]),
+        .no_predict   (no_predict),
         .train_valid  (train_valid & (train_bank == BANK)),
         .train_index  (train_index),
         .train_entry  (train_entry),
diff --git a/rtl/ifu_ring.v b/rtl/ifu_ring.v
index d48b457..9b8ad6a 100644
--- a/rtl/ifu_ring.v
+++ b/rtl/ifu_ring.v
@@ -25,6 +25,8 @@ module ifu_ring (
 
   // REGISTER FIELDS
   output [3:0]   thread_en,
+  output         no_predict,
+  output         single_issue,
   input  [119:0] thread_pc,
   input  [1:0]   ev_issue,
   input          ev_redirect,
@@ -69,23 +71,25 @@ module ifu_ring (
   );
 
   ifu_ring_regs u_regs (
-    .clk         (clk),
-    .rst_n       (rst_n),
-    .test_mode   (test_mode),
-    .scan_en     (scan_en),
-    .req         (req),
-    .req_write   (req_write),
-    .req_addr    (req_addr),
-    .req_data    (req_data),
-    .ack         (ack),
-    .ack_error   (ack_error),
-    .ack_data    (ack_data),
-    .core_down   (core_down),
-    .thread_en   (thread_en),
-    .thread_pc   (thread_pc),
-    .ev_issue    (ev_issue),
-    .ev_redirect (ev_redirect),
-    .ev_miss     (ev_miss)
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .test_mode    (test_mode),
+    .scan_en      (scan_en),
+    .req          (req),
+    .req_write    (req_write),
+    .req_addr     (req_addr),
+    .req_data     (req_data),
+    .ack          (ack),
+    .ack_error    (ack_error),
+    .ack_data     (ack_data),
+    .core_down    (core_down),
+    .thread_en    (thread_en),
+    .no_predict   (no_predict),
+    .single_issue (single_issue),
+    .thread_pc    (thread_pc),
+    .ev_issue     (ev_issue),
+    .ev_redirect  (ev_redirect),
+    .ev_miss      (ev_miss)
   );
 
 endmodule
diff --git a/rtl/ifu_ring_regs.v b/rtl/ifu_ring_regs.v
index 0b0e349..70c7225 100644
--- a/rtl/ifu_ring_regs.v
+++ b/rtl/ifu_ring_regs.v
@@ -17,6 +17,8 @@ module ifu_ring_regs (
 
   // REGISTER FIELDS
   output     [3:0]   thread_en,
+  output             no_predict,
+  output             single_issue,
   input      [119:0] thread_pc,
   input      [1:0]   ev_issue,
   input              ev_redirect,
@@ -30,6 +32,7 @@ module ifu_ring_regs (
   localparam [7:0] ADDR_ISSUED    = 8'h02;
   localparam [7:0] ADDR_FLUSHES   = 8'h03;
   localparam [7:0] ADDR_MISSES    = 8'h04;
+  localparam [7:0] ADDR_CTRL      = 8'h05;
   localparam [7:0] ADDR_PC0       = 8'h10;
   localparam [7:0] ADDR_PC1       = 8'h11;
   localparam [7:0] ADDR_PC2       = 8'h12;
@@ -95,8 +98,12 @@ module ifu_ring_regs (
   reg [31:0] flushes;
   reg [31:0] misses;
 
+  reg [1:0]  ctrl_q;
+
   assign write_access = access & req_write;
   assign thread_en    = thread_en_q;
+  assign no_predict   = ctrl_q[0];
+  assign single_issue = ctrl_q[1];
 
   always @(posedge clk) begin
     if (!rst_n)
@@ -105,6 +112,13 @@ module ifu_ring_regs (
       thread_en_q <= req_data[3:0];
   end
 
+  always @(posedge clk) begin
+    if (!rst_n)
+      ctrl_q <= 2'b00;
+    else if (write_access && req_addr == ADDR_CTRL)
+      ctrl_q <= req_data[1:0];
+  end
+
   // A ring write wins over a same-cycle event, which is then lost.
   always @(posedge clk) begin
     if (!rst_n)
@@ -165,6 +179,7 @@ module ifu_ring_regs (
       ADDR_ISSUED:    read_data = issued;
       ADDR_FLUSHES:   read_data = flushes;
       ADDR_MISSES:    read_data = misses;
+      ADDR_CTRL:      read_data = {30'd0, ctrl_q};
       ADDR_PC0:       read_data = {thread_pc[29:0], 2'b00};
       ADDR_PC1:       read_data = {thread_pc[59:30], 2'b00};
       ADDR_PC2:       read_data = {thread_pc[89:60], 2'b00};
diff --git a/rtl/mccall_ifu.v b/rtl/mccall_ifu.v
index f39bf85..1da64ac 100644
--- a/rtl/mccall_ifu.v
+++ b/rtl/mccall_ifu.v
@@ -134,6 +134,8 @@ module mccall_ifu #(
 
   // RING REGISTER FIELDS
   wire [3:0]   thread_en;
+  wire         no_predict;
+  wire         single_issue;
   wire [119:0] thread_pc;
   wire [1:0]   ev_issue;
   wire         ev_redirect;
@@ -180,6 +182,7 @@ module mccall_ifu #(
     .redir_taken       (redir_taken),
     .redir_target      (redir_target),
     .thread_en         (thread_en),
+    .no_predict        (no_predict),
     .win_count         (win_count),
     .mbist_active      (mbist_active),
     .mbist_en          (mbist_en),
@@ -240,6 +243,7 @@ module mccall_ifu #(
     .dec1_fault        (dec1_fault),
     .flush_valid       (flush_valid),
     .flush_thread      (flush_thread),
+    .single_issue      (single_issue),
     .mbist_active      (mbist_active),
     .mbist_en          (mbist_en),
     .mbist_ce          (mbist_ce),
@@ -312,6 +316,8 @@ module mccall_ifu #(
     .ring_out_addr  (ring_out_addr),
     .ring_out_data  (ring_out_data),
     .thread_en      (thread_en),
+    .no_predict     (no_predict),
+    .single_issue   (single_issue),
     .thread_pc      (thread_pc),
     .ev_issue       (ev_issue),
     .ev_redirect    (ev_redirect),
diff --git a/design.json b/design.json
index 90f0825..d783ed3 100644
--- a/design.json
+++ b/design.json
@@ -80,13 +80,13 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=redirect",
-      "+test=random +seed=1",
-      "+test=random +seed=2",
+      "+test=redirect +then=no_predict",
+      "+test=random +seed=1 +then=ctrl_toggle",
+      "+test=random +seed=2 +then=ctrl_toggle",
       "+test=miss",
       "+test=reset_core +then=reset_busy",
-      "+test=reset_ring",
-      "+test=reset_tap",
+      "+test=reset_ring +then=ctrl_ring",
+      "+test=reset_tap +then=single_issue",
       "+test=mbist",
       "+test=mbist_stuck +stuck_inst=u_rf_b3 +stuck_addr=63 +stuck_bit=5 +stuck_val=1 +stuck_fail_bit=13",
       "+test=mbist_stuck +stuck_inst=u_data:129:64,u_tags:31:45,u_btb:0:31,u_rf_:40:0 +stuck_val=0",
diff --git a/tb/ifu_cluster_model.sv b/tb/ifu_cluster_model.sv
index 23ad915..c6506eb 100644
--- a/tb/ifu_cluster_model.sv
+++ b/tb/ifu_cluster_model.sv
@@ -79,6 +79,7 @@ package ifu_cluster_model;
     BtbEntry entries[512];
     longint  writes;
     longint  hits_checked;
+    longint  matched_edge;    // from_edge of the version that the last checked hit matched
 
     function new();
       foreach (entries[i])
@@ -156,6 +157,7 @@ package ifu_cluster_model;
         expected_target = op.pred_taken ? {op.pc[29:15], version.target} : 30'h0;
         if (op.pred_target != expected_target)
           continue;
+        matched_edge = version.from_edge;
         return "";
       end
       return $sformatf("BTB hit (counter %0d, predicted %0d, target 0x%08x) matches no entry written for this thread and address",
diff --git a/tb/mccall_ifu_tb.sv b/tb/mccall_ifu_tb.sv
index a01869c..5a3ec8c 100644
--- a/tb/mccall_ifu_tb.sv
+++ b/tb/mccall_ifu_tb.sv
@@ -395,6 +395,48 @@ module mccall_ifu_tb;
   longint       refill_checks = 0;
   longint       refill_checks_of[THREADS];
 
+  // CTRL REGISTER
+  // Each write of CTRL from the bench, by port cycle: the old value holds on the ports before
+  // the write is queued, the new one from the second core cycle after the ring edge at which
+  // the response left on ring_out, and either may act in between. A core reset clears the
+  // list and the register. The rules are kept per bit, NO_PREDICT (0) and SINGLE_ISSUE (1).
+  localparam int     CTRL_NO_PREDICT   = 0;
+  localparam int     CTRL_SINGLE_ISSUE = 1;
+  localparam longint CTRL_PENDING      = 64'h7FFF_FFFF_FFFF_FFFF;
+  typedef struct {
+    longint   from;       // first port cycle at which the new value may act
+    longint   to;         // first port cycle from which it surely acts
+    bit [1:0] old_value;
+    bit [1:0] new_value;
+  } ctrl_change_t;
+  ctrl_change_t ctrl_changes[$];
+  bit [1:0]     ctrl_base = 2'b00;      // value before the first change since the last core reset
+  bit [1:0]     ctrl_now = 2'b00;       // value that the bench last wrote
+  longint       ctrl_writes = 0;
+  longint       ring_prev_edge_core = 0;
+  longint       ring_reply_left_core = 0;
+  // NO_PREDICT: the previous op of each thread in its epoch, and whether its group was fetched
+  // with the bit surely set, in which case the next op of the epoch is at the next word.
+  bit           np_prev_valid[THREADS];
+  bit [29:0]    np_prev_pc[THREADS];
+  bit           np_prev_sure[THREADS];
+  bit           np_prev_control[THREADS];
+  longint       np_checked = 0;         // ops fetched with NO_PREDICT surely set
+  longint       np_sequential = 0;      // of them, ops checked to follow the previous op's word
+  longint       np_after_taken = 0;     // ops that followed an unpredicted control op
+  longint       np_hits = 0;            // BTB hits on ops fetched with NO_PREDICT surely clear
+  longint       np_train_from = -1;     // of them, hits on an entry written in this window
+  longint       np_train_to = -1;
+  longint       np_trained_hits = 0;
+  longint       si_cycles = 0;          // port cycles with SINGLE_ISSUE surely set
+  longint       si_ops = 0;
+  longint       dual_cycles = 0;        // port cycles with an op on each port
+
+  // RANK OF THE PICKS
+  longint       priority_checks = 0;
+  longint       pointer_checks = 0;
+  int           port0_thread[64];       // thread of the port 0 op in each port cycle, -1 for none
+
   // PROGRESS
   int           progress_goal = 50;
   longint       committed_at_release[THREADS];
@@ -479,6 +521,13 @@ module mccall_ifu_tb;
     btb.clear();
     l2_reset();
 
+    // A core reset clears CTRL.
+    ctrl_changes.delete();
+    ctrl_base = 2'b00;
+    ctrl_now = 2'b00;
+    foreach (np_prev_valid[t])
+      np_prev_valid[t] = 1'b0;
+
     // A write taken at the port in the two cycles before the reset may or may not reach the
     // macros, so its copy is no longer known.
     foreach (written_since_reset[i]) begin
@@ -675,6 +724,9 @@ module mccall_ifu_tb;
       first_train_pending = 1'b0;
     end
 
+    if (op.epoch == epoch[t])
+      check_no_predict(port, t, op);
+
     // old epoch
     if (op.epoch != epoch[t]) begin
       if (flushes_since_release(t) == 0 || cycle > last_flush_edge[t] + 3)
@@ -719,7 +771,7 @@ module mccall_ifu_tb;
       fail($sformatf("port %0d: rs2 (x%0d) should be 0x%08x: %s", port, step.op.rs2, step.rs2_value, describe(op)));
     check_unwritten_reads(port, t, op, step);
     check_selection(t, op, step);
-    check_expected_hit(t, op);
+    check_expected_hit(t, op, window);
     check_refill_restart(t, op, step);
     note_sweep(t, op);
     previous_op[t] = '{valid: 1'b1, pc: op.pc, epoch: op.epoch, pred_taken: op.pred_taken, arrival: cycle,
@@ -835,9 +887,12 @@ module mccall_ifu_tb;
       seen = port_threads[(k + 3) % 64];
       seen[t] = 1'b0;
       others = seen[0] + seen[1] + seen[2] + seen[3];
-      if (others < 2)
+      // With SINGLE_ISSUE set, one other pick fills the cycle.
+      if (others < (ctrl_may(CTRL_SINGLE_ISSUE, k + 3, k + 3) ? 1 : 2))
         fail($sformatf("thread %0d could be selected in cycle %0d (its registers free from %0d, %0d, %0d) but was selected in %0d with %0d other op(s) issued: %s",
                        t, k, ready[0], ready[1], ready[2], select, others, describe(op)));
+      if (k >= cycle - 56)
+        check_rank(t, k, seen, op);
       passed_over++;
     end
     if (units_at(t, earliest) < 8)
@@ -847,15 +902,16 @@ module mccall_ifu_tb;
   endfunction
 
   // A trained entry must hit when no training could have changed it or taken its bank's port
-  // while the op was being fetched.
-  function automatic void check_expected_hit(int t, issued_t op);
-    longint       start;
+  // while the op was being fetched. The fetch window starts where fetch_window_start put it
+  // before the op itself was counted in recent_issue.
+  function automatic void check_expected_hit(int t, issued_t op, longint start);
     btb_version_t version;
-    start = fetch_window_start(t);
     if (last_btb_port[op.pc[4]] >= start - 1 || !btb.latest(op.pc, version) || version.from_edge >= start)
       return;
     if (version.thread != op.thread || version.tag != op.pc[21:10] || version.slot != op.pc[0])
       return;
+    if (ctrl_may(CTRL_NO_PREDICT, start, cycle))
+      return;
     if (!op.btb_hit)
       fail($sformatf("no BTB hit for an entry trained at cycle %0d and left alone since: %s",
                      version.from_edge - 1, describe(op)));
@@ -941,6 +997,109 @@ module mccall_ifu_tb;
     return flushes_by_thread[t] - flushes_at_release[t];
   endfunction
 
+  // CTRL RULES
+  // May bit b of CTRL act in some port cycle of [lo, hi]? The list splits time into segments
+  // of a known value and, for each write, the segment in which either value may act.
+  function automatic bit ctrl_may(int b, longint lo, longint hi);
+    bit [1:0] value;
+    longint   start;
+    value = ctrl_base;
+    start = -CTRL_PENDING;
+    foreach (ctrl_changes[i]) begin
+      if (value[b] && start <= hi && ctrl_changes[i].from > lo)
+        return 1'b1;
+      if ((ctrl_changes[i].old_value[b] || ctrl_changes[i].new_value[b]) && ctrl_changes[i].from <= hi && ctrl_changes[i].to > lo)
+        return 1'b1;
+      value = ctrl_changes[i].new_value;
+      start = ctrl_changes[i].to;
+    end
+    return value[b] && start <= hi;
+  endfunction
+
+  // Must bit b of CTRL act in every port cycle of [lo, hi]?
+  function automatic bit ctrl_must(int b, longint lo, longint hi);
+    bit [1:0] value;
+    longint   start;
+    value = ctrl_base;
+    start = -CTRL_PENDING;
+    foreach (ctrl_changes[i]) begin
+      if (!value[b] && start < ctrl_changes[i].from && start <= hi && ctrl_changes[i].from > lo)
+        return 1'b0;
+      if (!(ctrl_changes[i].old_value[b] && ctrl_changes[i].new_value[b]) && ctrl_changes[i].from < ctrl_changes[i].to &&
+          ctrl_changes[i].from <= hi && ctrl_changes[i].to > lo)
+        return 1'b0;
+      value = ctrl_changes[i].new_value;
+      start = ctrl_changes[i].to;
+    end
+    return value[b] || start > hi;
+  endfunction
+
+  // With NO_PREDICT set, a lookup misses: an op whose fetch came after the write's response
+  // has no BTB fields, no group ends at a predicted slot, and the next fetch is always at
+  // the pair base plus 2, so the ops of one epoch of a thread follow each other word by word.
+  function automatic void check_no_predict(int port, int t, issued_t op);
+    longint start;
+    bit     sure;
+    start = fetch_window_start(t);
+    sure = ctrl_must(CTRL_NO_PREDICT, start, cycle);
+    if (sure) begin
+      np_checked++;
+      if (op.btb_hit)
+        fail($sformatf("port %0d: BTB hit (counter %0d, predicted %0d, target 0x%08x) on an op fetched after NO_PREDICT was set: %s",
+                       port, op.btb_counter, op.pred_taken, {op.pred_target, 2'b00}, describe(op)));
+    end else if (op.btb_hit && !ctrl_may(CTRL_NO_PREDICT, start, cycle)) begin
+      np_hits++;
+      if (btb.matched_edge >= np_train_from && btb.matched_edge <= np_train_to)
+        np_trained_hits++;
+    end
+    if (np_prev_valid[t] && np_prev_sure[t]) begin
+      if (op.pc != np_prev_pc[t] + 30'd1)
+        fail($sformatf("port %0d: thread %0d went from 0x%08x to 0x%08x in one epoch, although NO_PREDICT was set when 0x%08x was fetched: %s",
+                       port, t, {np_prev_pc[t], 2'b00}, {op.pc, 2'b00}, {np_prev_pc[t], 2'b00}, describe(op)));
+      np_sequential++;
+      if (np_prev_control[t] && flush_state[t] != 0)
+        np_after_taken++;
+    end
+    np_prev_valid[t]   = 1'b1;
+    np_prev_pc[t]      = op.pc;
+    np_prev_sure[t]    = sure;
+    np_prev_control[t] = is_control(op.op_class);
+  endfunction
+
+  // A thread that could be selected in cycle k was passed over for the picks of other threads.
+  // Each of them must have fewer ops in the execution units, or as many and come first from
+  // the pointer, which moves to the thread after each port 0 pick.
+  function automatic void check_rank(int t, longint k, bit [3:0] picked, issued_t op);
+    int mine;
+    int theirs;
+    int pointer;
+    pointer = -1;
+    for (longint j = k - 1; j >= k - 48 && j + 3 > release_edge; j--) begin
+      if (port_cycle_seen[(j + 3) % 64] != j + 3)
+        break;
+      if (port0_thread[(j + 3) % 64] >= 0) begin
+        pointer = (port0_thread[(j + 3) % 64] + 1) % 4;
+        break;
+      end
+    end
+    mine = units_at(t, k);
+    for (int u = 0; u < THREADS; u++) begin
+      if (!picked[u])
+        continue;
+      theirs = units_at(u, k);
+      priority_checks++;
+      if (theirs > mine)
+        fail($sformatf("thread %0d with %0d ops in the execution units was passed over in cycle %0d for thread %0d with %0d: %s",
+                       t, mine, k, u, theirs, describe(op)));
+      if (theirs == mine && pointer >= 0) begin
+        pointer_checks++;
+        if (((u - pointer) & 3) > ((t - pointer) & 3))
+          fail($sformatf("thread %0d was passed over in cycle %0d for thread %0d with as many ops out (%0d), although the pointer at thread %0d puts it first: %s",
+                         t, k, u, mine, pointer, describe(op)));
+      end
+    end
+  endfunction
+
   function automatic void monitor_issue();
     issued_t op0;
     issued_t op1;
@@ -952,6 +1111,16 @@ module mccall_ifu_tb;
       fail($sformatf("two ops of thread %0d in one cycle", op0.thread));
     if (cycle >= quiet_from && cycle <= quiet_to && (iss0_valid || iss1_valid))
       fail("an op on an issue port while MBIST runs");
+    if (iss0_valid && iss1_valid)
+      dual_cycles++;
+    if (ctrl_must(CTRL_SINGLE_ISSUE, cycle, cycle)) begin
+      si_cycles++;
+      if (iss0_valid)
+        si_ops++;
+      if (iss1_valid)
+        fail($sformatf("an op on issue port 1 with SINGLE_ISSUE set, after the response of its write left the ring: %s",
+                       describe(op1)));
+    end
     if (!functional)
       return;
     if (iss0_valid)
@@ -984,6 +1153,7 @@ module mccall_ifu_tb;
         fail($sformatf("bench: correct-path op held at thread %0d's flush", t));
     cluster[t].ops.delete();
     epoch[t] = ~epoch[t];
+    np_prev_valid[t] = 1'b0;
     flush_state[t] = 0;
     flush_cycle[t] = cycle + 1;
     last_flush_pc[t] = redir_sent.pc;
@@ -1493,6 +1663,7 @@ module mccall_ifu_tb;
     in_reset = !rst_n;
     port_threads[cycle % 64] = (iss0_valid ? 4'b0001 << iss0_thread : 4'b0000) | (iss1_valid ? 4'b0001 << iss1_thread : 4'b0000);
     port_cycle_seen[cycle % 64] = cycle;
+    port0_thread[cycle % 64] = iss0_valid ? int'(iss0_thread) : -1;
 
     if (in_reset) begin
       if (reset_acted && !rst_prev) begin
@@ -1739,6 +1910,7 @@ module mccall_ifu_tb;
       ring_reply = seen;
       ring_reply_abandoned = 1'b0;
       ring_reply_core_cycle = cycle;
+      ring_reply_left_core = ring_prev_edge_core;
       ring_pending = 1'b0;
       ring_reply_count++;
     end else if (ring_pending && ring_cycle - ring_pending_edge > 40) begin
@@ -1832,6 +2004,7 @@ module mccall_ifu_tb;
     ring_in_error <= message.valid ? message.error : rng.chance(50);
     ring_in_addr  <= message.valid ? message.addr : 8'(rng.below(256));
     ring_in_data  <= message.valid ? message.data : rng.next();
+    ring_prev_edge_core = cycle;
   end
 
   // One access for this node at a time. The reply gives the core cycles at which the request
@@ -1887,6 +2060,32 @@ module mccall_ifu_tb;
     end
   endtask
 
+  // A write of CTRL, which the bench follows from the cycle in which it queues the request
+  // to the one after the response left on ring_out. It must be answered without the error bit.
+  task automatic write_ctrl(bit [31:0] data);
+    ring_msg_t reply;
+    bit        abandoned;
+    longint    sent;
+    longint    replied;
+    ctrl_changes.push_back('{from: cycle, to: CTRL_PENDING, old_value: ctrl_now, new_value: data[1:0]});
+    ring_access(1'b1, 8'h05, data, reply, abandoned, sent, replied);
+    if (abandoned || reply.error)
+      fail($sformatf("ring: write of 0x%08x to CTRL answered with error %0d, abandoned %0d", data, reply.error, abandoned));
+    if (ctrl_changes.size() > 0 && ctrl_changes[ctrl_changes.size() - 1].to == CTRL_PENDING) begin
+      ctrl_changes[ctrl_changes.size() - 1].to = ring_reply_left_core + 2;
+      ctrl_now = data[1:0];
+    end
+    ctrl_writes++;
+  endtask
+
+  // The same with random reserved bits, which the register must ignore.
+  task automatic set_ctrl(bit [1:0] value);
+    bit [31:0] data;
+    data = rng.next();
+    data[1:0] = value;
+    write_ctrl(data);
+  endtask
+
   // TAP
   localparam int TAP_RESET      = 0;
   localparam int TAP_IDLE       = 1;
@@ -2216,6 +2415,10 @@ module mccall_ifu_tb;
              l2_requests, l2_error_lines, l2_out_of_order_lines, l2_interleaved, l2_spurious_beats, l2_stale_beats, l2_waited_low);
     $display("summary: ring messages passed %0d, busy answers %0d", ring_passed, ring_busy_answers);
     $display("summary: %0d selects timed, %0d cycles passed over for two other threads", select_checks, passed_over);
+    $display("summary: %0d picks ranked ahead of a passed-over thread, %0d of them by the pointer", priority_checks, pointer_checks);
+    if (ctrl_writes > 0)
+      $display("summary: %0d CTRL writes, %0d cycles with SINGLE_ISSUE set, %0d ops fetched with NO_PREDICT set (%0d checked word by word, %0d past a control op), %0d hits with it clear",
+               ctrl_writes, si_cycles, np_checked, np_sequential, np_after_taken, np_hits);
     $display("summary: register-bound selects by thread, port and operand (rs1 rs2): %s", operand_text());
     if (latency_samples > 0)
       $display("summary: redirect latency %0d to %0d cycles over %0d redirects", latency_best, latency_worst, latency_samples);
@@ -2278,6 +2481,10 @@ module mccall_ifu_tb;
     last_btb_port[1] = -100;
     foreach (port_cycle_seen[i])
       port_cycle_seen[i] = -1;
+    foreach (port0_thread[i])
+      port0_thread[i] = -1;
+    foreach (np_prev_valid[t])
+      np_prev_valid[t] = 1'b0;
     foreach (free_port[i])
       free_port[i] = 0;
     foreach (operand_cases[t, p, o])
@@ -2933,10 +3140,10 @@ module mccall_ifu_tb;
     ring_read_expect(8'h00, 32'h4946_5531, 1'b0);
     ring_read_expect(8'h01, 32'hF, 1'b0);
 
-    // read-only and unmapped registers
+    // read-only and unmapped registers; 0x06 is the first unmapped address above CTRL
     ring_write_expect(8'h00, 32'h1234_5678, 1'b0);
     ring_read_expect(8'h00, 32'h4946_5531, 1'b0);
-    ring_read_expect(8'h05, 32'h0, 1'b1);
+    ring_read_expect(8'h06, 32'h0, 1'b1);
     ring_read_expect(8'h0F, 32'h0, 1'b1);
     ring_read_expect(8'h14, 32'h0, 1'b1);
     ring_read_expect(8'hFF, 32'h0, 1'b1);
@@ -3306,6 +3513,250 @@ module mccall_ifu_tb;
     require(burst_events >= 10, "ten bursts of four flushes in four cycles");
   endtask
 
+
+  // CTRL TESTS
+  // Each is chained with +then onto a run whose own checks it leaves as they were.
+
+  // The knobs of the workload run, for the CTRL tests that take its image after a core reset.
+  function automatic void workload_knobs();
+    alu_min = 1;
+    alu_max = 3;
+    mul_min = 3;
+    mul_max = 4;
+    div_min = 10;
+    div_max = 34;
+    load_min = 2;
+    load_max = 4;
+    load_miss_percent = 0;
+    return_stall_percent = 0;
+    redirect_delay_percent = 0;
+    burst_hold = 0;
+    train_nothing_percent = 20;
+    training_send_percent = 70;
+    l2_latency_min = 8;
+    l2_latency_max = 30;
+    l2_gap_percent = 30;
+    l2_ready_mode = MODE_HIGH;
+    l2_spurious_percent = 0;
+    junk_in_reset = 1'b0;
+    first_cycle_accesses = 1'b0;
+    returns_by_address = 1'b0;
+    uncontended_phase = 1'b0;
+  endfunction
+
+  function automatic real rate_since(longint ops, longint from);
+    return real'(committed_total - ops) / real'(cycle - from);
+  endfunction
+
+  // Ring access to CTRL: reset value, reserved bits, each value read back, no error bit, no
+  // alias at the addresses one bit away, kept through a ring reset and cleared by a core reset.
+  // The threads run throughout, so every value also acts on fetch and issue.
+  task automatic run_ctrl_ring();
+    bit [1:0] values[7];
+    bit [7:0] neighbours[6];
+    longint   hits_before;
+    longint   dual_before;
+    int       replies_before;
+    values = '{2'b01, 2'b00, 2'b10, 2'b00, 2'b11, 2'b01, 2'b10};
+    neighbours = '{8'h07, 8'h0D, 8'h15, 8'h25, 8'h45, 8'h85};
+    ring_read_expect(8'h05, 32'h0, 1'b0);
+    write_ctrl(32'hFFFF_FFFF);
+    ring_read_expect(8'h05, 32'h3, 1'b0);
+    write_ctrl(32'hFFFF_FFFC);
+    ring_read_expect(8'h05, 32'h0, 1'b0);
+    foreach (values[i]) begin
+      set_ctrl(values[i]);
+      ring_read_expect(8'h05, {30'h0, values[i]}, 1'b0);
+      wait_cycles(pick(100, 250));
+    end
+
+    // CTRL holds 2: writes with bits 1:0 = 01 or 11 to the addresses that differ from 0x05 in
+    // one bit leave it alone, and the unmapped ones read 0 with the error bit
+    ring_write_expect(8'h04, 32'h0000_0001, 1'b0);
+    ring_read_expect(8'h05, 32'h2, 1'b0);
+    ring_write_expect(8'h01, 32'h0000_000F, 1'b0);
+    ring_read_expect(8'h05, 32'h2, 1'b0);
+    foreach (neighbours[i]) begin
+      ring_write_expect(neighbours[i], 32'hFFFF_FFFD, 1'b1);
+      ring_read_expect(neighbours[i], 32'h0, 1'b1);
+      ring_read_expect(8'h05, 32'h2, 1'b0);
+    end
+
+    // a ring reset alone keeps CTRL
+    set_ctrl(2'b11);
+    wait_cycles(300);
+    ring_reset_left = 5;
+    while (ring_reset_left != 0)
+      @(posedge ring_clk);
+    repeat (2) @(posedge ring_clk);
+    ring_read_expect(8'h05, 32'h3, 1'b0);
+    wait_cycles(300);
+    require(si_cycles > 0 && np_checked > 0, "ops seen with SINGLE_ISSUE and NO_PREDICT set");
+
+    // a core reset clears it: both bits read 0 and the block dual-issues and predicts again
+    core_reset(8, image);
+    ring_read_expect(8'h05, 32'h0, 1'b0);
+    hits_before = np_hits;
+    dual_before = dual_cycles;
+    wait_cycles(1500);
+    require(dual_cycles > dual_before, "two ops in one cycle after the core reset that cleared CTRL");
+    require(np_hits > hits_before, "BTB hits after the core reset that cleared CTRL");
+
+    // A write on its way when a long core reset starts is done before it, and cleared, or
+    // refused with the error bit, never done after it.
+    replies_before = ring_reply_count;
+    ctrl_changes.push_back('{from: cycle, to: CTRL_PENDING, old_value: ctrl_now, new_value: 2'b11});
+    ring_queue.push_back('{valid: 1'b1, hop: 4'd0, resp: 1'b0, write: 1'b1, error: 1'b0, addr: 8'h05, data: 32'h3});
+    while (!ring_pending)
+      @(posedge ring_clk);
+    start_core_reset(100, image);
+    while (ring_reply_count <= replies_before)
+      @(posedge clk);
+    $display("ctrl_ring: the write overtaken by the core reset was answered with error %0d", ring_reply.error);
+    wait_release();
+    ring_read_expect(8'h05, 32'h0, 1'b0);
+    dual_before = dual_cycles;
+    wait_cycles(600);
+    require(dual_cycles > dual_before, "two ops in one cycle after a core reset that overtook a write of CTRL");
+    $display("ctrl_ring: %0d CTRL writes, %0d cycles with SINGLE_ISSUE set, %0d ops fetched with NO_PREDICT set",
+             ctrl_writes, si_cycles, np_checked);
+  endtask
+
+  // The four-thread workload with SINGLE_ISSUE set from the first fetch: one op per cycle at
+  // most, on port 0, in order, each once and with the reference model's operands.
+  task automatic run_single_issue();
+    longint start_ops;
+    longint start_cycle;
+    longint start_flushes;
+    longint start_si;
+    longint start_si_ops;
+    real    ipc;
+    workload_knobs();
+    core_reset(8, workload_image(64'h5EED_0001));
+    set_ctrl(2'b10);
+    wait_cycles(1500);
+    start_ops = committed_total;
+    start_cycle = cycle;
+    start_flushes = flushes_total;
+    start_si = si_cycles;
+    start_si_ops = si_ops;
+    wait_cycles(2000);
+    require(si_cycles - start_si == cycle - start_cycle, "SINGLE_ISSUE acting over the whole measured window");
+    require(flushes_total == start_flushes, "no redirect once every loop branch is trained, with SINGLE_ISSUE set");
+    ipc = rate_since(start_ops, start_cycle);
+    $display("single_issue: %0d correct-path ops in %0d cycles, %0d ops on port 0 and none on port 1",
+             committed_total - start_ops, cycle - start_cycle, si_ops - start_si_ops);
+    $display("FIGURE single_issue_ipc %0.3f", ipc);
+    require(ipc >= 0.95, $sformatf("an op in nearly every cycle with SINGLE_ISSUE set, not %0.3f", ipc));
+    check_counter(8'h02, "ISSUED", COUNT_ISSUED, 4);
+
+    // cleared: two ops per cycle again
+    set_ctrl(2'b00);
+    wait_cycles(100);
+    start_ops = committed_total;
+    start_cycle = cycle;
+    wait_cycles(800);
+    ipc = rate_since(start_ops, start_cycle);
+    $display("single_issue: %0.3f ops per cycle once SINGLE_ISSUE is cleared", ipc);
+    require(ipc >= 1.9, $sformatf("two ops per cycle once SINGLE_ISSUE is cleared, not %0.3f", ipc));
+  endtask
+
+  // The workload with NO_PREDICT set from the first fetch: every lookup misses, so each taken
+  // loop branch is redirected, while the trainings go on. Clearing the bit brings the entries
+  // trained meanwhile, and setting it again mid-run takes the predictions away at once.
+  task automatic run_no_predict();
+    longint flushes_before[THREADS];
+    longint start_ops;
+    longint start_cycle;
+    longint start_flushes;
+    longint checked_before;
+    longint after_taken_before;
+    longint hits_before;
+    longint trainings_before;
+    workload_knobs();
+    core_reset(8, workload_image(64'h5EED_0001));
+    hits_before = btb.hits_checked;
+    set_ctrl(2'b01);
+    np_train_from = cycle;
+    for (int t = 0; t < THREADS; t++)
+      flushes_before[t] = flushes_by_thread[t];
+    checked_before = np_checked;
+    after_taken_before = np_after_taken;
+    trainings_before = trainings_total;
+    start_ops = committed_total;
+    start_cycle = cycle;
+    wait_cycles(2000);
+    $display("no_predict: %0.3f ops per cycle, %0d ops checked for a missed lookup, %0d ops past an unpredicted control op, %0d redirects",
+             rate_since(start_ops, start_cycle), np_checked - checked_before, np_after_taken - after_taken_before,
+             flushes_total - flushes_before[0] - flushes_before[1] - flushes_before[2] - flushes_before[3]);
+    for (int t = 0; t < THREADS; t++)
+      require(flushes_by_thread[t] - flushes_before[t] >= 5, $sformatf("redirects of thread %0d's loop branch with NO_PREDICT set", t));
+    require(np_checked - checked_before >= 1000, "ops fetched with NO_PREDICT set, checked for a missed lookup");
+    require(np_after_taken - after_taken_before >= 8, "ops fetched past an unpredicted taken branch");
+    require(trainings_total > trainings_before, "trainings with NO_PREDICT set");
+    require(btb.hits_checked == hits_before, "no BTB hit since the core reset");
+
+    // cleared: the entries trained with the bit set hit, and the loop branches stop redirecting
+    hits_before = np_hits;
+    set_ctrl(2'b00);
+    np_train_to = cycle;
+    wait_cycles(500);
+    start_flushes = flushes_total;
+    wait_cycles(1000);
+    $display("no_predict: %0d BTB hits once cleared, %0d of them on entries written before the clearing write's response",
+             np_hits - hits_before, np_trained_hits);
+    require(np_trained_hits > 0, "BTB hits on entries trained with NO_PREDICT set, once it is cleared");
+    require(flushes_total == start_flushes, "no redirect once NO_PREDICT is cleared and the loop branches hit");
+
+    // set again with every loop branch predicted
+    checked_before = np_checked;
+    start_flushes = flushes_total;
+    set_ctrl(2'b01);
+    wait_cycles(800);
+    require(np_checked - checked_before >= 400, "ops fetched with NO_PREDICT set again");
+    require(flushes_total - start_flushes >= 8, "redirects once NO_PREDICT is set again");
+    set_ctrl(2'b00);
+    wait_cycles(300);
+  endtask
+
+  // Each bit set and cleared in the middle of a run, with all threads busy, in every order:
+  // the run's checks go on through the writes, and the counters stay exact. Each write is
+  // queued in a cycle in which every thread has issued within the last 16 cycles.
+  task automatic run_ctrl_toggle();
+    bit [1:0] order[8];
+    int       busy_writes;
+    bit       busy;
+    longint   start;
+    longint   dual_before;
+    order = '{2'b01, 2'b11, 2'b10, 2'b00, 2'b10, 2'b11, 2'b01, 2'b00};
+    busy_writes = 0;
+    set_thread_enable(4'b1111);
+    foreach (order[i]) begin
+      wait_cycles(pick(150, 400));
+      start = cycle;
+      busy = 1'b0;
+      while (!busy && cycle - start < 1000) begin
+        @(posedge clk);
+        busy = 1'b1;
+        for (int t = 0; t < THREADS; t++)
+          if (last_issue_edge[t] < cycle - 16)
+            busy = 1'b0;
+      end
+      if (busy)
+        busy_writes++;
+      set_ctrl(order[i]);
+    end
+    wait_cycles(300);
+    $display("ctrl_toggle: %0d of %0d writes with all threads issuing, %0d cycles with SINGLE_ISSUE set, %0d ops fetched with NO_PREDICT set",
+             busy_writes, $size(order), si_cycles, np_checked);
+    require(busy_writes == $size(order), "every CTRL write queued while all four threads issue");
+    require(si_cycles > 0 && np_checked > 0, "ops seen with SINGLE_ISSUE and NO_PREDICT set");
+    check_quiet_counters();
+    dual_before = dual_cycles;
+    wait_cycles(500);
+    require(dual_cycles > dual_before, "two ops in one cycle once CTRL is back to 0");
+  endtask
+
   // MAIN
   task automatic run_test(string name);
     case (name)
@@ -3320,6 +3771,10 @@ module mccall_ifu_tb;
       "mbist":       run_mbist();
       "mbist_stuck": run_mbist_stuck();
       "review":      run_review();
+      "ctrl_ring":   run_ctrl_ring();
+      "single_issue": run_single_issue();
+      "no_predict":  run_no_predict();
+      "ctrl_toggle": run_ctrl_toggle();
       default:       fail($sformatf("unknown test '%s'", name));
     endcase
   endtask
