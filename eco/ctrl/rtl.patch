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
