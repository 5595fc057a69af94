--- a/tb/brachium_tb.sv
+++ b/tb/brachium_tb.sv
@@ -32,6 +32,12 @@
   localparam realtime SCAN_PERIOD = 40.0;
   localparam realtime SCAN_OFFSET = 1.3;
 
+  // register bits beyond the model's map
+  localparam int CTRL_IRQ_BIST = 3;
+  localparam int CTRL_IRQ_ERR = 4;
+  localparam int ST_BIST_END = 12;
+  localparam int STATUS_BITS = 13;
+
   // ports
   logic core_clk = 0;
   logic core_rst_n = 1;
@@ -253,9 +259,9 @@
   // status history: each bit keeps the model values with the time they began,
   // and 2 marks a value that is not known
   class status_history;
-    realtime when[12][64];
-    byte value[12][64];
-    int count[12];
+    realtime when[STATUS_BITS][64];
+    byte value[STATUS_BITS][64];
+    int count[STATUS_BITS];
 
     function void mark(int b, byte level);
       int n;
@@ -425,16 +431,17 @@
       end
     endfunction
 
-    string status_names[12] = '{"CAL_ACTIVE", "EMPTY", "STEP_PENDING", "DUMP_BUSY", "DUMP_FULL", "BIST_BUSY",
-                                "BIST_DONE", "CORE_READY", "SEQ_ERR", "OVERRUN", "CAL_RESTART", "BIST_ABORTED"};
+    string status_names[STATUS_BITS] = '{"CAL_ACTIVE", "EMPTY", "STEP_PENDING", "DUMP_BUSY", "DUMP_FULL", "BIST_BUSY",
+                                         "BIST_DONE", "CORE_READY", "SEQ_ERR", "OVERRUN", "CAL_RESTART",
+                                         "BIST_ABORTED", "BIST_END"};
 
     function void check_status_word(logic [31:0] value, realtime t_addr, realtime t_end);
       bit blind;
       blind = t_addr < fab_release_time + SYNC_WINDOW || value[ST_CORE_READY] !== 1'b1;
-      if (value[31:12] !== '0)
-        fail($sformatf("STATUS reads %h, bits 31:12 are not zero", value));
-      for (int b = 0; b < 12; b++) begin
-        if (blind && b != ST_CORE_READY && b != ST_CAL_RESTART && b != ST_BIST_ABORTED)
+      if (value[31:13] !== '0)
+        fail($sformatf("STATUS reads %h, bits 31:13 are not zero", value));
+      for (int b = 0; b < STATUS_BITS; b++) begin
+        if (blind && b != ST_CORE_READY && b != ST_CAL_RESTART && b != ST_BIST_ABORTED && b != ST_BIST_END)
           continue;
         if (value[b] !== 1'b0 && value[b] !== 1'b1)
           fail($sformatf("STATUS.%s is unknown", status_names[b]));
@@ -444,25 +451,34 @@
     endfunction
 
     // CTRL mirror
-    logic [2:0] ctrl = '0;
+    logic [4:0] ctrl = '0;
     bit hold_level = 0;
     longint hold_change_pos = -100;
     longint hold_soft_until = -1;
     realtime cal_change_time = -1.0e9;
-    realtime irq_change_time = -1.0e9;
 
-    function void set_ctrl(logic [2:0] value, longint pos);
+    // a write takes effect at the edge that ends its data phase, half a
+    // cycle after the bench applies it, and the enables reach ahb_irq one
+    // edge later
+    logic [4:0] ctrl_before = '0;
+    realtime ctrl_edge = -1.0e9;
+
+    function void set_ctrl(logic [4:0] value, longint pos);
       if (value[CTRL_CAL] != ctrl[CTRL_CAL])
         cal_change_time = $realtime;
-      if (value[CTRL_IRQ_EN] != ctrl[CTRL_IRQ_EN])
-        irq_change_time = $realtime;
       if (value[CTRL_HOLD] != ctrl[CTRL_HOLD]) begin
         hold_level = value[CTRL_HOLD];
         hold_change_pos = pos;
       end
+      ctrl_before = ctrl;
+      ctrl_edge = $realtime + FAB_PERIOD / 2;
       ctrl = value;
     endfunction
 
+    function bit irq_enable(int b);
+      return $realtime - ctrl_edge >= FAB_PERIOD ? ctrl[b] : ctrl_before[b];
+    endfunction
+
     // core side: bin driver, result and in_ready checks
     expected_t expected[$];
     bin_item_t bin_queue[$];
@@ -477,6 +493,7 @@
     bit transfer_last = 0;
     longint release_pos = 0;
     int bist_state = 0;
+    bit bist_end_armed = 0;
     longint bist_running_pos = 0;
     int step_flight = 0;
     int core_reset_count = 0;
@@ -707,6 +724,9 @@
       mark(ST_CORE_READY, 0);
       if (bist_state == 2)
         mark(ST_BIST_ABORTED, 1);
+      if (bist_end_armed && history.last(ST_BIST_END) == 2)
+        mark(ST_BIST_END, 0);
+      bist_end_armed = 0;
       bist_state = 0;
       mark(ST_BIST_BUSY, 0);
       mark(ST_BIST_DONE, 0);
@@ -726,10 +746,13 @@
       core_ready_seen = 0;
       if (ctrl[CTRL_HOLD])
         hold_soft_until = core_pos + 8;
-      set_ctrl(3'b000, core_pos);
+      set_ctrl(5'b00000, core_pos);
+      ctrl_before = '0;
       hold_change_pos = -100;
       mark(ST_CAL_RESTART, 0);
       mark(ST_BIST_ABORTED, 0);
+      mark(ST_BIST_END, 0);
+      bist_end_armed = 0;
       mark(ST_CORE_READY, 2);
     endfunction
 
@@ -742,8 +765,11 @@
       return addr < 16'h0014 && addr[3:2] != 2'b10;
     endfunction
 
+    // a parked master leaves hsel low between its transfers
+    bit bus_parked = 0;
+
     function void drive_idle();
-      bus_hsel = 1;
+      bus_hsel = !bus_parked;
       bus_htrans = 2'b00;
       bus_haddr = 16'(rnd.next());
       bus_hwrite = rnd.next() & 1;
@@ -754,12 +780,14 @@
 
     function void apply_fabric_write(ahb_tr tr);
       if (tr.addr == ADDR_CTRL)
-        set_ctrl(tr.wdata[2:0], core_pos + 1);
+        set_ctrl(tr.wdata[4:0], core_pos + 1);
       if (tr.addr == ADDR_CLEAR) begin
         if (tr.wdata[ST_CAL_RESTART])
           mark(ST_CAL_RESTART, 0);
         if (tr.wdata[ST_BIST_ABORTED])
           mark(ST_BIST_ABORTED, 0);
+        if (tr.wdata[ST_BIST_END])
+          mark(ST_BIST_END, bist_end_armed ? 2 : 0);
       end
     endfunction
 
@@ -825,6 +853,9 @@
       ahb_tr tr;
       if (scan_drive)
         return;
+      irq_when[irq_count % 64] = $realtime;
+      irq_level[irq_count % 64] = ahb_irq;
+      irq_count++;
       check_irq();
       bus_block = 0;
       if (fab_rst_n !== 1'b1) begin
@@ -906,8 +937,30 @@
         drive_idle();
     endfunction
 
-    // ahb_irq follows DUMP_FULL while IRQ_EN is set
+    // ahb_irq is registered from three terms, each an enable and its sources
+    int irq_sources[3][3] = '{'{ST_DUMP_FULL, -1, -1}, '{ST_BIST_END, ST_BIST_ABORTED, -1},
+                              '{ST_SEQ_ERR, ST_OVERRUN, ST_CAL_RESTART}};
+    string enable_names[3] = '{"IRQ_EN", "IRQ_BIST", "IRQ_ERR"};
+
+    realtime irq_when[64];
+    logic irq_level[64];
+    longint irq_count = 0;
+
+    function logic irq_sample(realtime t);
+      int i;
+      for (longint n = irq_count - 1; n >= 0 && n >= irq_count - 64; n--) begin
+        i = int'(n % 64);
+        if (irq_when[i] > t - 1.0 && irq_when[i] < t + 1.0)
+          return irq_level[i];
+      end
+      return 1'bz;
+    endfunction
+
     function void check_irq();
+      bit high;
+      bit low;
+      bit term_low;
+      string cause;
       if (!checks_on)
         return;
       if (fab_rst_n !== 1'b1) begin
@@ -915,17 +968,29 @@
           fail("ahb_irq high while fab_rst_n is low");
         return;
       end
-      if ($realtime - irq_change_time < 2 * FAB_PERIOD + 1.0)
-        return;
-      if (!ctrl[CTRL_IRQ_EN]) begin
-        if (ahb_irq !== 1'b0)
-          fail("ahb_irq high while CTRL.IRQ_EN is clear");
-        return;
+      high = 0;
+      low = 1;
+      for (int t = 0; t < 3; t++) begin
+        if (!irq_enable(CTRL_IRQ_EN + t))
+          continue;
+        term_low = 1;
+        foreach (irq_sources[t][n]) begin
+          if (irq_sources[t][n] < 0)
+            continue;
+          if (history.settled(irq_sources[t][n], 1, $realtime - SYNC_WINDOW, $realtime) && !high) begin
+            high = 1;
+            cause = $sformatf("CTRL.%s and STATUS.%s", enable_names[t], status_names[irq_sources[t][n]]);
+          end
+          if (!history.settled(irq_sources[t][n], 0, $realtime - SYNC_WINDOW, $realtime))
+            term_low = 0;
+        end
+        if (!term_low)
+          low = 0;
       end
-      if (history.settled(ST_DUMP_FULL, 1, $realtime - SYNC_WINDOW, $realtime) && ahb_irq !== 1'b1)
-        fail("ahb_irq low while DUMP_FULL and IRQ_EN are set");
-      if (history.settled(ST_DUMP_FULL, 0, $realtime - SYNC_WINDOW, $realtime) && ahb_irq !== 1'b0)
-        fail("ahb_irq high while DUMP_FULL is clear");
+      if (high && ahb_irq !== 1'b1)
+        fail($sformatf("ahb_irq %b while %s are set", ahb_irq, cause));
+      if (low && ahb_irq !== 1'b0)
+        fail($sformatf("ahb_irq %b with no enabled source set (CTRL %b)", ahb_irq, ctrl));
     endfunction
 
     // bus tasks
@@ -974,19 +1039,22 @@
       bus_run(tr);
     endtask
 
-    task ctrl_write(logic [2:0] value);
-      bus_write(ADDR_CTRL, {29'(rnd.next()), value}, OKAY);
+    task ctrl_write(logic [4:0] value);
+      bus_write(ADDR_CTRL, {27'(rnd.next()), value}, OKAY);
     endtask
 
     task ctrl_check();
-      bus_read_check(ADDR_CTRL, OKAY, {29'd0, ctrl});
+      bus_read_check(ADDR_CTRL, OKAY, {27'd0, ctrl});
     endtask
 
+    realtime status_time = 0;
+
     task status_read(output logic [31:0] value);
       ahb_tr tr;
       tr = make_tr(0, ADDR_STATUS, '0, OKAY);
       bus_run(tr);
       value = tr.rdata;
+      status_time = tr.t_addr;
       check_status_word(value, tr.t_addr, tr.t_end);
     endtask
 
@@ -1115,6 +1183,9 @@
               model.bist_run();
               bist_state = 2;
               bist_running_pos = core_pos;
+              bist_end_armed = 1;
+              if (history.last(ST_BIST_END) != 1)
+                mark(ST_BIST_END, 2);
             end else begin
               bist_state = 0;
               for (int b = 0; b < 7; b++)
@@ -1272,12 +1343,12 @@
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
 
     // steady window of full-rate transfers; the stream must keep in_valid high
@@ -1316,6 +1387,9 @@
         hold_dc[b] = 0;
       mark(ST_BIST_BUSY, 0);
       mark(ST_BIST_DONE, 1);
+      if (bist_end_armed)
+        mark(ST_BIST_END, 1);
+      bist_end_armed = 0;
       update_core_marks();
       if (cycles < 10 * 512 - 64)
         fail($sformatf("MBIST done after %0d cycles, shorter than a March C- over 512 words", cycles));
@@ -1332,7 +1406,7 @@
 
     // reset helpers
     task start_run();
-      for (int b = 0; b < 12; b++)
+      for (int b = 0; b < STATUS_BITS; b++)
         mark(b, 2);
       #1;
       set_core_reset(0);
@@ -1382,12 +1456,14 @@
         "mbist_fault": return 1.5e6;
         "calib": return 3.0e6;
         "test_mode": return 3.0e6;
+        "irq": return 600.0e3;
+        "irq_reset": return 500.0e3;
         default: return 2.0e6;
       endcase
     endfunction
 
     task set_cal(bit value);
-      logic [2:0] next;
+      logic [4:0] next;
       next = ctrl;
       next[CTRL_CAL] = value;
       ctrl_write(next);
@@ -1719,9 +1795,9 @@
       bus_read_check(ADDR_CLEAR, OKAY, 32'd0);
       bus_read(ADDR_BIST_FAIL, OKAY, value);
 
-      // CTRL keeps bits 2:0 only
-      for (int n = 0; n < 8; n++) begin
-        ctrl_write(3'(n ^ 3'b001));
+      // CTRL keeps bits 4:0 only
+      for (int n = 0; n < 32; n++) begin
+        ctrl_write(5'(n ^ 5'b00001));
         ctrl_check();
       end
       ctrl_write(3'b000);
@@ -2058,7 +2134,7 @@
       next = make_access(next_access, p2, s2, c2, value2, command_value);
       next.expect_resp = ERROR;
       if (next_access == 2 && access != 2)
-        next = make_tr(1, ADDR_CTRL, {29'(rnd.next()), ctrl ^ 3'b100}, fabric ? EITHER : OKAY);
+        next = make_tr(1, ADDR_CTRL, {27'(rnd.next()), ctrl ^ 5'b00100}, fabric ? EITHER : OKAY);
 
       if (fabric) begin
         wait_fab(rnd.range(2, 4));
@@ -2098,7 +2174,7 @@
         model.matrix_write(p2, s2, c2, value2);
       if (next_access == 2 && access != 2) begin
         ctrl_check();
-        ctrl_write(ctrl ^ 3'b100);
+        ctrl_write(ctrl ^ 5'b00100);
       end
       if (next_access == 2 && access == 2 && command_value == CMD_SEQ_CLEAR) begin
         command_begin(command_value);
@@ -2500,6 +2576,443 @@
       status_expect(ST_SEQ_ERR, 1);
     endtask
 
+    // interrupt checks
+    function int irq_expect(logic [4:0] enables);
+      int level;
+      int source;
+      level = 0;
+      for (int t = 0; t < 3; t++) begin
+        if (!enables[CTRL_IRQ_EN + t])
+          continue;
+        foreach (irq_sources[t][n]) begin
+          if (irq_sources[t][n] < 0)
+            continue;
+          source = history.last(irq_sources[t][n]);
+          if (source == 1)
+            return 1;
+          if (source == 2)
+            level = 2;
+        end
+      end
+      return level;
+    endfunction
+
+    // ahb_irq in the cycle after an edge, and one cycle later
+    task irq_edge_check(realtime at, int level_before, int level_after, string what);
+      logic level;
+      while ($realtime < at + 1.5 * FAB_PERIOD + 1.0)
+        @(negedge fab_clk);
+      level = irq_sample(at + FAB_PERIOD / 2);
+      if (level_before != 2 && level !== 1'(level_before))
+        fail($sformatf("ahb_irq %b in the cycle after %s, expected %0d", level, what, level_before));
+      level = irq_sample(at + 1.5 * FAB_PERIOD);
+      if (level_after != 2 && level !== 1'(level_after))
+        fail($sformatf("ahb_irq %b one cycle after %s, expected %0d", level, what, level_after));
+    endtask
+
+    // each write is followed at once by a read that must see it
+    task ctrl_expect(logic [4:0] value);
+      ahb_tr tr;
+      ahb_tr read;
+      int level_before;
+      int level_after;
+      level_before = irq_expect(ctrl);
+      level_after = irq_expect(value);
+      tr = make_tr(1, ADDR_CTRL, {27'(rnd.next()), value}, OKAY);
+      read = make_tr(0, ADDR_CTRL, '0, OKAY);
+      read.check_data = 1;
+      read.expect_data = {27'd0, value};
+      bus_queue.push_back(tr);
+      bus_queue.push_back(read);
+      bus_wait(read);
+      irq_edge_check(tr.t_end, level_before, level_after, $sformatf("CTRL write %b", value));
+    endtask
+
+    task clear_expect(logic [31:0] value);
+      ahb_tr tr;
+      ahb_tr read;
+      int level_before;
+      level_before = irq_expect(ctrl);
+      tr = make_tr(1, ADDR_CLEAR, value, OKAY);
+      read = make_tr(0, ADDR_STATUS, '0, OKAY);
+      bus_queue.push_back(tr);
+      bus_queue.push_back(read);
+      bus_wait(read);
+      check_status_word(read.rdata, read.t_addr, read.t_end);
+      if ((read.rdata & value & 32'h0000_1C00) != '0)
+        fail($sformatf("STATUS reads %h right behind CLEAR write %h", read.rdata, value));
+      irq_edge_check(tr.t_end, level_before, irq_expect(ctrl), $sformatf("CLEAR write %h", value));
+    endtask
+
+    // a core bit reaches ahb_irq through its synchronizer, after the command's answer
+    task irq_settle(int level, string what);
+      int cycles;
+      cycles = 0;
+      while (ahb_irq !== 1'(level) && cycles < 6) begin
+        @(negedge fab_clk);
+        cycles++;
+      end
+      wait_fab(2);
+      if (ahb_irq !== 1'(level))
+        fail($sformatf("ahb_irq %b after %s, expected %0d", ahb_irq, what, level));
+    endtask
+
+    task clear_source(int source);
+      case (source)
+        ST_DUMP_FULL: cmd(CMD_DUMP_CLEAR);
+        ST_SEQ_ERR: cmd(CMD_SEQ_CLEAR);
+        ST_OVERRUN: cmd(CMD_OVERRUN_CLEAR);
+        default: begin
+          clear_expect(32'd1 << source);
+          return;
+        end
+      endcase
+      irq_settle(irq_expect(ctrl), $sformatf("clearing %s", status_names[source]));
+    endtask
+
+    // every enable combination over the sources now set, in random order
+    task sweep_enables();
+      int order[8];
+      int pick;
+      int swap;
+      foreach (order[n])
+        order[n] = n;
+      for (int n = 7; n > 0; n--) begin
+        pick = rnd.range(0, n);
+        swap = order[n];
+        order[n] = order[pick];
+        order[pick] = swap;
+      end
+      if (irq_expect(5'b11100) == 2)
+        fail("bench: an interrupt source is not known before the sweep");
+      foreach (order[n])
+        ctrl_expect({3'(order[n]), ctrl[1:0]});
+    endtask
+
+    // an interrupt ends when its enable is cleared, and again when its source is
+    task end_interrupt(int t, int source);
+      logic [4:0] alone;
+      alone = ctrl & 5'b00011;
+      alone[CTRL_IRQ_EN + t] = 1;
+      ctrl_expect(alone);
+      if (ahb_irq !== 1'b1)
+        fail($sformatf("ahb_irq low with STATUS.%s and CTRL.%s set", status_names[source], enable_names[t]));
+      ctrl_expect(ctrl & 5'b00011);
+      ctrl_expect(alone);
+      clear_source(source);
+      if (ahb_irq !== 1'b0)
+        fail($sformatf("ahb_irq high after STATUS.%s was cleared", status_names[source]));
+    endtask
+
+    // the bus stays parked, hsel low, from the cause until ahb_irq rises
+    task wait_irq(int limit, string what);
+      int cycles;
+      cycles = 0;
+      while (ahb_irq !== 1'b1 && cycles < limit) begin
+        @(negedge fab_clk);
+        if (ahb_hsel !== 1'b0)
+          fail($sformatf("ahb_hsel high while waiting for ahb_irq after %s", what));
+        cycles++;
+      end
+      if (ahb_irq !== 1'b1)
+        fail($sformatf("ahb_irq does not rise after %s", what));
+      bus_parked = 0;
+    endtask
+
+    task bist_irq_timing();
+      int cycles;
+      cycles = int'(core_pos - bist_running_pos);
+      if (cycles < 10 * 512 - 64)
+        fail($sformatf("ahb_irq rose %0d core cycles into a march", cycles));
+    endtask
+
+    // reads through a march with IRQ_BIST set: ahb_irq is low after every read
+    // before BIST_DONE, and high one cycle after the read that shows it
+    task bist_poll_irq();
+      logic [31:0] value;
+      realtime done_read;
+      int cycles;
+      forever begin
+        status_read(value);
+        if (value[ST_BIST_DONE] === 1'b1 || core_pos - bist_running_pos > 6500)
+          break;
+        if (irq_sample(status_time + FAB_PERIOD / 2) !== 1'b0)
+          fail("ahb_irq high before the march has ended");
+      end
+      done_read = status_time;
+      bist_wait_done(cycles);
+      if (irq_sample(done_read + 1.5 * FAB_PERIOD) !== 1'b1)
+        fail("ahb_irq low one cycle after the read that showed BIST_DONE");
+    endtask
+
+    // a reset pulse with a transfer waiting for the first cycle after it
+    task fab_reset_then(ahb_tr first);
+      #(rnd.range(1, 15));
+      set_fab_reset(0);
+      wait_fab(rnd.range(2, 5));
+      bus_queue.push_back(first);
+      @(posedge fab_clk);
+      #1;
+      set_fab_reset(1);
+      bus_wait(first);
+    endtask
+
+    task core_reset_then(ahb_tr first, int cycles);
+      @(posedge core_clk);
+      #1;
+      set_core_reset(0);
+      wait_core(cycles);
+      @(posedge fab_clk);
+      bus_queue.push_back(first);
+      @(negedge fab_clk);
+      #1;
+      set_core_reset(1);
+      bus_wait(first);
+    endtask
+
+    task dump_full_alone();
+      queue_bin(rnd.bin(0, 4), 0);
+      wait_stream_done();
+      grid_step(OKAY);
+      queue_bins(0, 4, 4, 0);
+      queue_bin(rnd.bin(0, 4), 0);
+      wait_dump_full();
+      cmd(CMD_SEQ_CLEAR);
+      status_expect(ST_SEQ_ERR, 0);
+    endtask
+
+    // each source alone under every enable combination, raised with the bus
+    // parked where the cause allows, then every source together
+    task test_irq();
+      bit error;
+      longint dropped;
+      int cycles;
+      int order[6];
+      int pick;
+      int swap;
+      ahb_tr tr;
+
+      status_expect(ST_BIST_END, 0);
+      sweep_enables();
+      ctrl_expect(5'b00000);
+
+      // DUMP_FULL
+      set_cal(1);
+      dump_full_alone();
+      sweep_enables();
+      end_interrupt(0, ST_DUMP_FULL);
+
+      // SEQ_ERR from a bin dropped on a busy partition
+      ctrl_expect(5'b11101);
+      dropped = dropped_total;
+      bus_parked = 1;
+      queue_bins(1, 2, 4, 0);
+      queue_bin(rnd.bin(1, 4), 0);
+      wait_irq(100, "a dropped bin");
+      wait_stream_done();
+      if (dropped_total != dropped + 1)
+        fail("bench: the repeated bin 1 was not dropped");
+      status_expect(ST_SEQ_ERR, 1);
+      sweep_enables();
+      end_interrupt(2, ST_SEQ_ERR);
+
+      // OVERRUN from a grid step refused while another is pending
+      grid_step(OKAY);
+      ctrl_expect(5'b11101);
+      bus_parked = 1;
+      grid_step(ERROR);
+      wait_irq(60, "a refused grid step");
+      status_expect(ST_OVERRUN, 1);
+      sweep_enables();
+      end_interrupt(2, ST_OVERRUN);
+
+      // CAL_RESTART from a core reset in calibration mode
+      ctrl_expect(5'b11101);
+      bus_parked = 1;
+      core_reset_pulse(rnd.range(2, 8));
+      wait_irq(60, "a core reset in calibration mode");
+      wait_core_ready();
+      status_expect(ST_CAL_RESTART, 1);
+      sweep_enables();
+      end_interrupt(2, ST_CAL_RESTART);
+      set_cal(0);
+
+      // BIST_END from the end of a march
+      ctrl_expect(5'b11100);
+      bus_parked = 1;
+      command(CMD_BIST_START, OKAY, error);
+      wait_irq(4000, "the end of a march");
+      bist_irq_timing();
+      bist_wait_done(cycles);
+      status_expect(ST_BIST_END, 1);
+      sweep_enables();
+      end_interrupt(1, ST_BIST_END);
+
+      // a second march with IRQ_BIST set before BIST_START, while BIST_DONE
+      // of the first is still set
+      wait_fab(8);
+      if (ahb_irq !== 1'b0)
+        fail("ahb_irq high with BIST_DONE of an earlier march");
+      command(CMD_BIST_START, OKAY, error);
+      bist_poll_irq();
+      clear_source(ST_BIST_END);
+
+      // and again with IRQ_BIST set in the transfer right after BIST_START
+      ctrl_expect(5'b00000);
+      bus_parked = 1;
+      @(negedge fab_clk);
+      #1;
+      fork
+        command(CMD_BIST_START, OKAY, error);
+        begin
+          wait (bus_queue.size() > 0);
+          tr = make_tr(1, ADDR_CTRL, {27'(rnd.next()), 5'b01000}, OKAY);
+          bus_queue.push_back(tr);
+        end
+      join
+      bus_wait(tr);
+      wait_irq(4000, "the end of a march");
+      bist_irq_timing();
+      bist_wait_done(cycles);
+      end_interrupt(1, ST_BIST_END);
+
+      // BIST_ABORTED from a core reset during a march
+      ctrl_expect(5'b11100);
+      bus_parked = 1;
+      command(CMD_BIST_START, OKAY, error);
+      wait_core(rnd.range(500, 4000));
+      if (ahb_irq !== 1'b0)
+        fail("ahb_irq high during a march");
+      core_reset_pulse(4);
+      wait_irq(60, "a core reset during a march");
+      wait_core_ready();
+      status_expect(ST_BIST_ABORTED, 1);
+      status_expect(ST_BIST_END, 0);
+      sweep_enables();
+      end_interrupt(1, ST_BIST_ABORTED);
+
+      // every source together: BIST_END stays set through a second march that
+      // a core reset cuts in calibration mode, then the core's own three
+      ctrl_expect(5'b00000);
+      run_bist(cycles);
+      set_cal(1);
+      command(CMD_BIST_START, OKAY, error);
+      wait_core(rnd.range(500, 4000));
+      status_expect(ST_BIST_END, 1);
+      core_reset_pulse(4);
+      wait_core_ready();
+      status_expect(ST_BIST_END, 1);
+      wait_core(60);
+      dump_full_alone();
+      queue_bin(rnd.bin(7, 4), 0);
+      wait_stream_done();
+      grid_step(ERROR);
+      for (int b = ST_DUMP_FULL; b < STATUS_BITS; b++)
+        if (b == ST_DUMP_FULL || b >= ST_SEQ_ERR)
+          status_expect(b, 1);
+      sweep_enables();
+
+      // cleared one at a time with every enable set, the sweep repeated
+      order = '{ST_DUMP_FULL, ST_SEQ_ERR, ST_OVERRUN, ST_CAL_RESTART, ST_BIST_ABORTED, ST_BIST_END};
+      for (int n = 5; n > 0; n--) begin
+        pick = rnd.range(0, n);
+        swap = order[n];
+        order[n] = order[pick];
+        order[pick] = swap;
+      end
+      foreach (order[n]) begin
+        ctrl_expect(5'b11101);
+        clear_source(order[n]);
+        sweep_enables();
+      end
+      ctrl_expect(5'b00001);
+      set_cal(0);
+    endtask
+
+    // resets with interrupts enabled, each followed by an access in its first cycle
+    task test_irq_reset();
+      bit error;
+      int cycles;
+      longint base;
+      ahb_tr first;
+
+      // a fabric reset clears IRQ_EN and ahb_irq, not DUMP_FULL; IRQ_EN written
+      // in the first cycle after it raises ahb_irq again
+      set_cal(1);
+      dump_full_alone();
+      ctrl_expect(5'b00101);
+      first = make_tr(1, ADDR_CTRL, {27'(rnd.next()), 5'b00100}, OKAY);
+      fab_reset_then(first);
+      irq_edge_check(first.t_end, 0, 1, "IRQ_EN written in the first cycle after a fabric reset");
+      wait_core_ready();
+      status_expect(ST_DUMP_FULL, 1);
+      clear_source(ST_DUMP_FULL);
+
+      // BIST_END holds ahb_irq through the next BIST_START; a fabric reset in
+      // that march clears it, and the march's end raises nothing
+      ctrl_expect(5'b11000);
+      run_bist(cycles);
+      status_expect(ST_BIST_END, 1);
+      command(CMD_BIST_START, OKAY, error);
+      wait_core(rnd.range(300, 3000));
+      status_expect(ST_BIST_END, 1);
+      if (ahb_irq !== 1'b1)
+        fail("ahb_irq fell at a BIST_START while BIST_END was set");
+      first = make_tr(1, ADDR_CTRL, {27'(rnd.next()), 5'b11000}, OKAY);
+      fab_reset_then(first);
+      irq_edge_check(first.t_end, 0, 0, "IRQ_BIST written in the first cycle after a fabric reset");
+      wait_core_ready();
+      wait_fab(8);
+      status_expect(ST_BIST_END, 0);
+      bist_wait_done(cycles);
+      wait_fab(8);
+      status_expect(ST_BIST_END, 0);
+      status_expect(ST_BIST_ABORTED, 0);
+      if (ahb_irq !== 1'b0)
+        fail("ahb_irq high after a march that a fabric reset cut");
+
+      // a core reset in mid-traffic ends the SEQ_ERR interrupt, CAL being clear
+      hold_on();
+      load_matrices(8);
+      hold_off();
+      ctrl_expect(5'b11100);
+      queue_bin(rnd.bin(5, 4), 0);
+      queue_bin(rnd.bin(9, 4), 0);
+      wait_stream_done();
+      irq_settle(1, "an out-of-order bin");
+      base = accepted_total;
+      queue_bins(0, 256 * 2, 4, 0);
+      wait_accepted(base + 100 + rnd.range(0, 100));
+      first = make_tr(0, ADDR_STATUS, '0, OKAY);
+      core_reset_then(first, rnd.range(2, 8));
+      check_status_word(first.rdata, first.t_addr, first.t_end);
+      wait_core_ready();
+      status_expect(ST_SEQ_ERR, 0);
+      status_expect(ST_CAL_RESTART, 0);
+      if (ahb_irq !== 1'b0)
+        fail("ahb_irq high after a core reset cleared SEQ_ERR");
+      wait_stream_done();
+
+      // in calibration mode the core reset clears DUMP_FULL and sets CAL_RESTART
+      set_cal(1);
+      dump_full_alone();
+      ctrl_expect(5'b10101);
+      base = accepted_total;
+      queue_bins(1, 255, 4, 0);
+      queue_bins(0, 256, 4, 0);
+      wait_accepted(base + 100 + rnd.range(0, 200));
+      first = make_tr(1, ADDR_CMD, CMD_DUMP_CLEAR, ERROR);
+      core_reset_then(first, rnd.range(2, 8));
+      wait_core_ready();
+      status_expect(ST_DUMP_FULL, 0);
+      status_expect(ST_CAL_RESTART, 1);
+      if (ahb_irq !== 1'b1)
+        fail("ahb_irq low with CAL_RESTART and IRQ_ERR set");
+      clear_source(ST_CAL_RESTART);
+      wait_stream_done();
+      set_cal(0);
+    endtask
+
     // test mode, capture only (scan_en low)
     logic scan_valid = 0;
     logic [103:0] scan_data = '0;
@@ -2859,6 +3372,8 @@
         "fab_reset": test_fab_reset();
         "sequence": test_sequence();
         "test_mode": test_test_mode();
+        "irq": test_irq();
+        "irq_reset": test_irq_reset();
         default: fail($sformatf("unknown run %s", name));
       endcase
       wait_stream_done();
