--- a/tests/brachium_gating_tb.sv
+++ b/tests/brachium_gating_tb.sv
@@ -281,12 +281,12 @@
     endfunction
 
     // CTRL mirror
-    logic [2:0] ctrl = '0;
+    logic [4:0] ctrl = '0;
     bit hold_level = 0;
     longint hold_change_pos = -100;
     realtime cal_change_time = -1.0e9;
 
-    function void set_ctrl(logic [2:0] value, longint pos);
+    function void set_ctrl(logic [4:0] value, longint pos);
       if (value[CTRL_CAL] != ctrl[CTRL_CAL])
         cal_change_time = $realtime;
       if (value[CTRL_HOLD] != ctrl[CTRL_HOLD]) begin
@@ -571,7 +571,7 @@
       if (!tr.error && tr.check_data && tr.rdata !== tr.expect_data)
         fail($sformatf("%s returned %h, expected %h", what, tr.rdata, tr.expect_data));
       if (!tr.error && tr.write && tr.size == 3'd2 && tr.addr == ADDR_CTRL)
-        set_ctrl(tr.wdata[2:0], core_pos + 1);
+        set_ctrl(tr.wdata[4:0], core_pos + 1);
     endfunction
 
     function void fab_step();
@@ -744,8 +744,8 @@
       bus_run(tr);
     endtask
 
-    task ctrl_write(logic [2:0] value);
-      bus_write(ADDR_CTRL, {29'(rnd.next()), value}, OKAY);
+    task ctrl_write(logic [4:0] value);
+      bus_write(ADDR_CTRL, {27'(rnd.next()), value}, OKAY);
     endtask
 
     task status_read(output logic [31:0] value);
@@ -753,8 +753,8 @@
       tr = make_tr(0, ADDR_STATUS, '0, OKAY);
       bus_run(tr);
       value = tr.rdata;
-      if (value[31:12] !== '0)
-        fail($sformatf("STATUS reads %h, bits 31:12 are not zero", value));
+      if (value[31:13] !== '0)
+        fail($sformatf("STATUS reads %h, bits 31:13 are not zero", value));
     endtask
 
     string status_names[12] = '{"CAL_ACTIVE", "EMPTY", "STEP_PENDING", "DUMP_BUSY", "DUMP_FULL", "BIST_BUSY",
@@ -904,16 +904,16 @@
     endtask
 
     task hold_on();
-      ctrl_write(ctrl | 3'b010);
+      ctrl_write(ctrl | 5'b00010);
       wait_core(30);
     endtask
 
     task hold_off();
-      ctrl_write(ctrl & 3'b101);
+      ctrl_write(ctrl & 5'b11101);
     endtask
 
     task set_cal(bit value);
-      logic [2:0] next;
+      logic [4:0] next;
       next = ctrl;
       next[CTRL_CAL] = value;
       ctrl_write(next);
@@ -1076,7 +1076,7 @@
 
     function void post_good(bit matrix_ok, bit eager);
       ahb_tr tr;
-      logic [2:0] next;
+      logic [4:0] next;
       int p;
       int s;
       int c;
@@ -1090,13 +1090,13 @@
       s = rnd.range(0, 3);
       c = rnd.range(0, 15);
       case (pick)
-        0: tr = read_tr(ADDR_CTRL, {29'd0, ctrl});
+        0: tr = read_tr(ADDR_CTRL, {27'd0, ctrl});
         1: begin
-          next = ctrl ^ 3'b100;
-          tr = make_tr(1, ADDR_CTRL, {29'(rnd.next()), next}, OKAY);
+          next = ctrl ^ 5'b00100;
+          tr = make_tr(1, ADDR_CTRL, {27'(rnd.next()), next}, OKAY);
           tr.eager = eager;
           post(tr);
-          tr = read_tr(ADDR_CTRL, {29'd0, next});
+          tr = read_tr(ADDR_CTRL, {27'd0, next});
         end
         2: tr = matrix_read_tr(p, s, c);
         3: tr = read_tr(rnd.range(0, 1) ? ADDR_CMD : ADDR_CLEAR, 32'd0);
@@ -1151,7 +1151,7 @@
 
     task test_ahb();
       logic [31:0] value;
-      logic [2:0] next;
+      logic [4:0] next;
       bit error;
       int p;
       int s;
@@ -1168,11 +1168,11 @@
       // lone write, idle bus, read back
       for (int n = 0; n < 8; n++) begin
         next = {rnd.range(0, 1) == 1, 1'b1, 1'b0};
-        post(make_tr(1, ADDR_CTRL, {29'(rnd.next()), next}, OKAY));
+        post(make_tr(1, ADDR_CTRL, {27'(rnd.next()), next}, OKAY));
         post_idle(rnd.range(1, 3), n % 2);
         bus_idle();
         wait_fab(n % 2 == 0 ? 1 : rnd.range(2, 12));
-        bus_read_check(ADDR_CTRL, OKAY, {29'd0, next});
+        bus_read_check(ADDR_CTRL, OKAY, {27'd0, next});
         p = rnd.range(0, 3);
         s = rnd.range(0, 3);
         c = rnd.range(0, 15);
@@ -1187,7 +1187,7 @@
       for (int kind = 0; kind < 5; kind++)
         for (int n = 0; n < 6; n++) begin
           next = {ctrl[2] ^ 1'b1, 1'b1, 1'b0};
-          write_gap_read(ADDR_CTRL, {29'(rnd.next()), next}, {29'd0, next}, kind, n % 3 == 2 ? 5 : n % 3 + 1, n >= 3);
+          write_gap_read(ADDR_CTRL, {27'(rnd.next()), next}, {27'd0, next}, kind, n % 3 == 2 ? 5 : n % 3 + 1, n >= 3);
           p = rnd.range(0, 3);
           s = rnd.range(0, 3);
           c = rnd.range(0, 15);
@@ -1213,7 +1213,7 @@
           tr.eager = 1;
           post(tr);
           post_other(waits);
-          tr = read_tr(ADDR_CTRL, {29'd0, ctrl});
+          tr = read_tr(ADDR_CTRL, {27'd0, ctrl});
           tr.eager = 1;
           post(tr);
         end
@@ -1234,7 +1234,7 @@
         tr.eager = 1;
         post(tr);
         if (n % 4 == 3) begin
-          tr = read_tr(ADDR_CTRL, {29'd0, ctrl});
+          tr = read_tr(ADDR_CTRL, {27'd0, ctrl});
           tr.eager = 1;
           post(tr);
         end
