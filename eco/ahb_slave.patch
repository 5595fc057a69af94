--- a/rtl/top/ahb_slave.v
+++ b/rtl/top/ahb_slave.v
@@ -66,9 +66,10 @@
   reg       write_ctrl;
   reg       write_clear;
   reg       bist_command;
-  reg [2:0] ctrl;
+  reg [4:0] ctrl;
   reg       cal_restart;
   reg       bist_aborted;
+  reg       bist_end;
   reg       bist_armed;
   reg       ready_seen;
   reg       done_seen;
@@ -78,7 +79,7 @@
 
   // register values as they are after this edge, so that a read right
   // behind a write returns the new value
-  wire [2:0] ctrl_next = write_ctrl ? hwdata[2:0] : ctrl;
+  wire [4:0] ctrl_next = write_ctrl ? hwdata[4:0] : ctrl;
   wire       core_reset = ready_seen & ~core_ready;
   wire       bist_done_rise = status_core[6] & ~done_seen;
   wire       start_ok = (state == STATE_CORE) & core_ready & resp_valid & ~resp_err;
@@ -86,6 +87,7 @@
   reg cal_restart_next;
   reg bist_aborted_next;
   reg bist_armed_next;
+  reg bist_end_next;
 
   always @(*) begin
     cal_restart_next = cal_restart;
@@ -102,6 +104,13 @@
       bist_aborted_next = 1'b0;
     end
 
+    bist_end_next = bist_end;
+    if (bist_armed & bist_done_rise & ~core_reset) begin
+      bist_end_next = 1'b1;
+    end else if (write_clear & hwdata[12]) begin
+      bist_end_next = 1'b0;
+    end
+
     bist_armed_next = bist_armed;
     if (core_reset | bist_done_rise) begin
       bist_armed_next = 1'b0;
@@ -110,14 +119,19 @@
     end
   end
 
-  wire [31:0] status_word = {20'd0, bist_aborted_next, cal_restart_next, status_core[8:7],
-                             core_ready, status_core[6:0]};
+  wire [31:0] status_word = {19'd0, bist_end_next, bist_aborted_next, cal_restart_next,
+                             status_core[8:7], core_ready, status_core[6:0]};
+
+  // interrupt terms
+  wire irq_dump = ctrl[2] & status_core[4];
+  wire irq_bist = ctrl[3] & (bist_end | bist_aborted);
+  wire irq_error = ctrl[4] & (status_core[7] | status_core[8] | cal_restart);
 
   reg [31:0] read_word;
 
   always @(*) begin
     case (reg_index)
-      REG_CTRL: read_word = {29'd0, ctrl_next};
+      REG_CTRL: read_word = {27'd0, ctrl_next};
       REG_STATUS: read_word = status_word;
       REG_BIST_FAIL: read_word = {12'd0, fail};
       default: read_word = 32'd0;
@@ -131,7 +145,7 @@
 
   always @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
-      ctrl <= 3'd0;
+      ctrl <= 5'd0;
     end else begin
       ctrl <= ctrl_next;
     end
@@ -143,6 +157,7 @@
       cal_restart <= 1'b0;
       bist_aborted <= 1'b0;
       bist_armed <= 1'b0;
+      bist_end <= 1'b0;
       ready_seen <= 1'b0;
       done_seen <= 1'b0;
       irq <= 1'b0;
@@ -150,9 +165,10 @@
       cal_restart <= cal_restart_next;
       bist_aborted <= bist_aborted_next;
       bist_armed <= bist_armed_next;
+      bist_end <= bist_end_next;
       ready_seen <= core_ready;
       done_seen <= status_core[6];
-      irq <= ctrl[2] & status_core[4];
+      irq <= irq_dump | irq_bist | irq_error;
     end
   end
 
