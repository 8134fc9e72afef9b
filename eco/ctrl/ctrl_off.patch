--- a/rtl/ifu_ring_regs.v
+++ b/rtl/ifu_ring_regs.v
@@ -102,8 +102,8 @@
 
   assign write_access = access & req_write;
   assign thread_en    = thread_en_q;
-  assign no_predict   = ctrl_q[0];
-  assign single_issue = ctrl_q[1];
+  assign no_predict   = 1'b0;
+  assign single_issue = 1'b0;
 
   always @(posedge clk) begin
     if (!rst_n)
@@ -187,7 +187,7 @@
       ADDR_ISSUED:    read_data = issued;
       ADDR_FLUSHES:   read_data = flushes;
       ADDR_MISSES:    read_data = misses;
-      ADDR_CTRL:      read_data = {30'd0, ctrl_q};
+      ADDR_CTRL:      read_data = 32'd0;
       ADDR_PC0:       read_data = {thread_pc[29:0], 2'b00};
       ADDR_PC1:       read_data = {thread_pc[59:30], 2'b00};
       ADDR_PC2:       read_data = {thread_pc[89:60], 2'b00};
