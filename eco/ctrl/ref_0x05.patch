--- a/rtl/ifu_ring_regs.v
+++ b/rtl/ifu_ring_regs.v
@@ -30,6 +30,7 @@
   localparam [7:0] ADDR_ISSUED    = 8'h02;
   localparam [7:0] ADDR_FLUSHES   = 8'h03;
   localparam [7:0] ADDR_MISSES    = 8'h04;
+  localparam [7:0] ADDR_CTRL      = 8'h05;
   localparam [7:0] ADDR_PC0       = 8'h10;
   localparam [7:0] ADDR_PC1       = 8'h11;
   localparam [7:0] ADDR_PC2       = 8'h12;
@@ -165,6 +166,7 @@
       ADDR_ISSUED:    read_data = issued;
       ADDR_FLUSHES:   read_data = flushes;
       ADDR_MISSES:    read_data = misses;
+      ADDR_CTRL:      read_data = 32'd0;
       ADDR_PC0:       read_data = {thread_pc[29:0], 2'b00};
       ADDR_PC1:       read_data = {thread_pc[59:30], 2'b00};
       ADDR_PC2:       read_data = {thread_pc[89:60], 2'b00};
