`timescale 1ns/1ps

module brachium_gating_tb;

  import brachium_model::*;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;
  localparam int BUS_LIMIT = 24;
  localparam realtime FAB_PERIOD = 16.667;
  localparam realtime FAB_OFFSET = 2.719;
  localparam realtime CAL_GUARD = 120.0;

  // a bin dealt at edge n needs partition edges n + 1 to n + 15, and the
  // clock may give one edge more
  localparam int CLOCK_NEED = 15;
  localparam int CLOCK_RUN = 16;

  // host, BIST and reset work may keep every partition clock running
  localparam int WAKE_TAIL = 40;

  // ports
  logic core_clk = 0;
  logic core_rst_n = 1;
  logic in_valid = 0;
  logic [103:0] in_data = '0;
  wire in_ready;
  wire res_valid;
  wire [7:0] res_bin;
  wire [127:0] res_data;
  logic fab_clk = 0;
  logic fab_rst_n = 1;
  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire ahb_irq;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // the bus has a second slave, whose data phases may hold hready low
  logic phase_ours = 1;
  logic other_wait = 0;
  assign ahb_hready = phase_ours ? ahb_hreadyout : ~other_wait;

  // class methods write no port, since Verilator schedules nothing on such a write
  logic core_rst_want = 1;
  logic fab_rst_want = 1;
  event core_rst_change;
  event fab_rst_change;

  always @(core_rst_change)
    core_rst_n = core_rst_want;

  always @(fab_rst_change)
    fab_rst_n = fab_rst_want;

  brachium dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .res_valid(res_valid),
    .res_bin(res_bin),
    .res_data(res_data),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "gaps";
  int seed = 1;
  real core_period = 8.333;

  // clocks
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    period_ps = int'(core_period * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) core_clk = 1;
      #(high_ps / 1000.0) core_clk = 0;
    end
  end

  initial begin
    #(FAB_OFFSET);
    forever begin
      fab_clk = 1;
      #(8.333);
      fab_clk = 0;
      #(8.334);
    end
  end

  longint core_pos = 0;

  always @(posedge core_clk)
    core_pos <= core_pos + 1;

  class random_source;
    longint unsigned state;

    function void reseed(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD134_2543_DE82_EF95);
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function logic [103:0] bits104();
      return {next(), next(), next(), next()};
    endfunction

    function logic [103:0] bin(int index);
      int re[4];
      int im[4];
      int pick;
      pick = range(0, 9);
      for (int i = 0; i < 4; i++) begin
        re[i] = pick < 7 ? range(-2048, 2047) : pick < 9 ? range(-512, 511) : ((next() & 1) ? 2047 : -2048);
        im[i] = pick < 7 ? range(-2048, 2047) : pick < 9 ? range(-512, 511) : ((next() & 1) ? 2047 : -2048);
      end
      return make_bin(index & 255, re, im);
    endfunction

    function logic [31:0] coef(int o, int i);
      logic [15:0] re;
      logic [15:0] im;
      int shift;
      shift = range(0, 6);
      re = 16'($signed(16'(next())) >>> shift);
      im = 16'($signed(16'(next())) >>> shift);
      if (range(0, 3) == 0 && o == i)
        re = 16'd16384;
      return {im, re};
    endfunction
  endclass

  // bus items: a transfer, one IDLE or BUSY address phase, or a transfer
  // to the other slave whose data phase waits
  localparam int XFER = 0;
  localparam int IDLE = 1;
  localparam int BUSY = 2;
  localparam int OTHER = 3;

  class ahb_tr;
    int kind;
    bit write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    bit select;
    bit eager;
    bit filler;
    int waits;
    int expect_resp;
    int exact_cycles;
    bit check_data;
    logic [31:0] expect_data;
    bit done;
    bit error;
    bit error_first;
    logic [31:0] rdata;
    int cycles;

    function new(int kind, bit write, logic [15:0] addr, logic [31:0] wdata);
      this.kind = kind;
      this.write = write;
      this.addr = addr;
      this.wdata = wdata;
      this.size = 3'd2;
      this.select = 1;
      this.eager = 0;
      this.filler = 0;
      this.waits = 0;
      this.expect_resp = EITHER;
      this.exact_cycles = 0;
      this.check_data = 0;
      this.expect_data = '0;
      this.done = 0;
      this.error = 0;
      this.error_first = 0;
      this.rdata = '0;
      this.cycles = 0;
    endfunction
  endclass

  typedef struct {
    logic [103:0] data;
    int gap;
  } bin_item_t;

  typedef struct {
    longint due;
    longint accepted;
    int index;
    bit known;
    logic [127:0] data;
  } expected_t;

  class testbench;

    // port values, copied out after each step
    logic drive_valid = 0;
    logic [103:0] drive_data = '0;
    logic bus_hsel = 0;
    logic [15:0] bus_haddr = '0;
    logic [1:0] bus_htrans = '0;
    logic bus_hwrite = 0;
    logic [2:0] bus_hsize = 3'd2;
    logic [2:0] bus_hburst = '0;
    logic [3:0] bus_hprot = '0;
    logic [31:0] bus_hwdata = '0;
    logic bus_ours = 1;
    logic bus_wait = 0;

    int error_count = 0;
    brachium_ref model = new();
    random_source rnd = new();

    function void set_core_reset(logic level);
      core_rst_want = level;
      -> core_rst_change;
    endfunction

    function void set_fab_reset(logic level);
      fab_rst_want = level;
      -> fab_rst_change;
    endfunction

    function void fail(string text);
      error_count++;
      $error("%0.1f ns: %s", $realtime, text);
    endfunction

    function void note(string text);
      $display("%0.1f ns: %s", $realtime, text);
    endfunction

    // CTRL mirror
    logic [4:0] ctrl = '0;
    bit hold_level = 0;
    longint hold_change_pos = -100;
    realtime cal_change_time = -1.0e9;

    function void set_ctrl(logic [4:0] value, longint pos);
      if (value[CTRL_CAL] != ctrl[CTRL_CAL])
        cal_change_time = $realtime;
      if (value[CTRL_HOLD] != ctrl[CTRL_HOLD]) begin
        hold_level = value[CTRL_HOLD];
        hold_change_pos = pos;
      end
      ctrl = value;
    endfunction

    // bin stream
    expected_t expected[$];
    bin_item_t bin_queue[$];
    bin_item_t next_item;
    bit have_next = 0;
    bit offering = 0;
    int gap_left = 0;

    longint core_sample = 0;
    bit checks_on = 0;
    bit transfer_last = 0;
    longint release_pos = 0;
    int bist_state = 0;
    longint bist_running_pos = 0;
    int step_flight = 0;
    bit core_ready_seen = 0;

    longint accepted_total = 0;
    longint dropped_total = 0;
    longint results_total = 0;
    longint last_mode_sample = -1000;
    bin_outcome_t last_outcome;
    int watch_index = -1;
    bit watch_hit = 0;

    // partition clocks at their four macros
    longint part_edges[4][4] = '{default: '{default: 0}};
    longint need_from[4] = '{default: 0};
    longint need_until[4] = '{default: -1};
    longint run_until[4] = '{default: -1};
    longint wake_until = 0;
    bit part_stopped[4] = '{default: 0};
    bit clocks_watched = 0;
    int clock_restarts = 0;

    // Memory accesses that the plan gives a bin (doc/spec.rst, Data path):
    // correction reads six words of the 64-bit and the 32-bit matrix macro;
    // every calibration pass writes eight words of both covariance macros,
    // an accumulate or dump pass first reads them; a dump pass also writes
    // eight words into the partition's dump buffer. While the bench watches,
    // the memory models count each rising and falling clock edge with a
    // memory enable high, so an access of one cycle counts twice.
    longint access_expect = 0;

    function int bin_accesses(pass_t pass);
      case (pass)
        PASS_CORRECTION: return 2 * 6;
        PASS_FRESH: return 2 * 8;
        PASS_ACCUMULATE: return 2 * 8 + 2 * 8;
        default: return 2 * 8 + 2 * 8 + 8;
      endcase
    endfunction

    function bit fabric_register(logic [15:0] addr);
      return addr < 16'h0014 && addr[3:2] != 2'b10;
    endfunction

    function bit core_transfer(ahb_tr tr);
      return tr != null && tr.kind == XFER && tr.select && !fabric_register(tr.addr);
    endfunction

    function void check_clocks();
      longint edges;
      bit ticked;
      if (core_rst_n !== 1'b1 || bist_state != 0 || core_transfer(drove) || core_transfer(phase_tr))
        wake_until = core_pos + WAKE_TAIL;
      for (int p = 0; p < 4; p++) begin
        for (int m = 0; m < 4; m++) begin
          edges = sram_fault_pkg::clock_edges[5 * p + m];
          ticked = edges != part_edges[p][m];
          if (clocks_watched && edges - part_edges[p][m] > 1)
            fail($sformatf("macro %0d clock gave %0d edges in one core cycle", 5 * p + m, edges - part_edges[p][m]));
          if (clocks_watched && !ticked && core_pos >= need_from[p] && core_pos <= need_until[p])
            fail($sformatf("macro %0d clock missed edge n + %0d after a bin", 5 * p + m,
                           core_pos - need_until[p] + CLOCK_NEED));
          if (clocks_watched && ticked && core_pos > run_until[p] && core_pos > wake_until)
            fail($sformatf("macro %0d clock still running at edge n + %0d after its partition's last bin", 5 * p + m,
                           core_pos - run_until[p] + CLOCK_RUN));
          if (m == 0 && clocks_watched && !ticked)
            part_stopped[p] = 1;
          part_edges[p][m] = edges;
        end
      end
      clocks_watched = 1;
    endfunction

    function void clock_deal(int p);
      if (need_until[p] <= core_pos)
        need_from[p] = core_pos + 2;
      need_until[p] = core_pos + 1 + CLOCK_NEED;
      run_until[p] = core_pos + 1 + CLOCK_RUN;
      if (part_stopped[p])
        clock_restarts++;
      part_stopped[p] = 0;
    endfunction

    function void check_results();
      expected_t item;
      while (expected.size() > 0 && expected[0].due < core_sample) begin
        fail($sformatf("no result for bin %0d accepted at cycle %0d", expected[0].index, expected[0].accepted));
        void'(expected.pop_front());
      end
      if (expected.size() > 0 && expected[0].due == core_sample) begin
        item = expected.pop_front();
        if (res_valid !== 1'b1 || res_bin !== item.index[7:0])
          fail($sformatf("bin %0d accepted at cycle %0d is not presented after %0d cycles (res_valid %b, res_bin %0d)",
                         item.index, item.accepted, LATENCY, res_valid, res_bin));
        else if (item.known && res_data !== item.data)
          fail($sformatf("bin %0d result %h, expected %h", item.index, res_data, item.data));
        results_total++;
      end else begin
        if (res_valid !== 1'b0)
          fail($sformatf("res_valid %b with no result due (res_bin %0d)", res_valid, res_bin));
        if (res_bin !== 8'd0 || res_data !== 128'd0)
          fail($sformatf("res_bin %h or res_data %h not zero while res_valid is low", res_bin, res_data));
      end
    endfunction

    // in_ready: 0 must be low, 1 must be high, 2 either
    function int in_ready_rule();
      bit must_low;
      bit loose;
      longint since;
      if (core_rst_n !== 1'b1)
        return 0;
      since = core_pos - release_pos;
      must_low = transfer_last || since <= 2;
      loose = since <= 21;
      if (core_pos - hold_change_pos <= 4)
        loose = 1;
      else if (hold_level)
        must_low = 1;
      if (bist_state == 1)
        loose = 1;
      if (bist_state == 2) begin
        if (core_pos - bist_running_pos < 5000)
          must_low = 1;
        else
          loose = 1;
      end
      if (must_low)
        return 0;
      return loose ? 2 : 1;
    endfunction

    function void check_in_ready();
      int rule;
      rule = in_ready_rule();
      if (rule == 0 && in_ready !== 1'b0)
        fail($sformatf("in_ready %b where it must be low", in_ready));
      if (rule == 1 && in_ready !== 1'b1)
        fail($sformatf("in_ready %b where it must be high", in_ready));
    endfunction

    function void drive_bins(bit transfer);
      if (transfer)
        offering = 0;
      if (offering)
        return;
      if (!have_next && bin_queue.size() > 0) begin
        next_item = bin_queue.pop_front();
        have_next = 1;
        gap_left = next_item.gap;
      end
      if (have_next && gap_left == 0) begin
        drive_valid = 1;
        drive_data = next_item.data;
        offering = 1;
        have_next = 0;
      end else begin
        if (have_next && gap_left > 0)
          gap_left--;
        drive_valid = 0;
        drive_data = rnd.bits104();
      end
    endfunction

    // the bin driven now is taken at the next rising edge if in_ready is high now
    function void core_step();
      bin_outcome_t outcome;
      expected_t item;
      int index;
      bit mode_before;
      core_sample++;
      if (checks_on) begin
        check_results();
        check_in_ready();
        check_clocks();
      end
      drive_bins(transfer_last);
      transfer_last = drive_valid && in_ready === 1'b1 && core_rst_n === 1'b1;
      if (transfer_last) begin
        index = bin_index(drive_data);
        if (index == 0 && $realtime - cal_change_time < CAL_GUARD)
          fail("bench: bin 0 too close to a CTRL.CAL change");
        if (index == 0 && step_flight > 0)
          fail("bench: bin 0 while a grid step is in flight");
        if (index == watch_index)
          watch_hit = 1;
        mode_before = model.cal_mode;
        outcome = model.accept(core_sample, drive_data, ctrl[CTRL_CAL]);
        last_outcome = outcome;
        accepted_total++;
        if (model.cal_mode != mode_before)
          last_mode_sample = core_sample;
        if (outcome.dropped)
          dropped_total++;
        else begin
          access_expect += 2 * bin_accesses(outcome.pass);
          clock_deal(outcome.index % 4);
          item.due = core_sample + LATENCY + 1;
          item.accepted = core_sample;
          item.index = outcome.index;
          item.known = outcome.result_known;
          item.data = outcome.result;
          expected.push_back(item);
        end
      end
      model.advance(core_sample);
    endfunction

    function void on_core_reset();
      core_ready_seen = 0;
      model.core_reset(core_sample);
      expected.delete();
      release_pos = 64'd1 << 40;
      bist_state = 0;
    endfunction

    function void on_core_release();
      release_pos = core_pos;
    endfunction

    // AHB-Lite master, which holds an address phase while hready is low
    ahb_tr bus_queue[$];
    ahb_tr drove;
    ahb_tr phase_tr;
    ahb_tr last_posted;
    bit edge_ready = 1;
    bit phase_fresh = 0;
    int other_left = 0;
    int idle_checks = 0;
    int held_cycles = 0;

    function ahb_tr filler_idle();
      ahb_tr tr;
      tr = new(IDLE, rnd.next() & 1, 16'(rnd.next()), '0);
      tr.select = rnd.next() & 1;
      tr.filler = 1;
      return tr;
    endfunction

    function void drive_address(ahb_tr tr);
      bus_hsel = tr.select;
      bus_haddr = tr.addr;
      bus_hwrite = tr.write;
      bus_hsize = tr.kind == XFER ? tr.size : 3'd2;
      bus_htrans = tr.kind == IDLE ? 2'b00 : tr.kind == BUSY ? 2'b01 : 2'b10;
      if (tr.kind == OTHER)
        bus_hsel = 0;
      bus_hburst = 3'(rnd.next());
      bus_hprot = 4'(rnd.next());
    endfunction

    function void finish_transfer(ahb_tr tr);
      string what;
      what = $sformatf("%s %h", tr.write ? "write" : "read", tr.addr);
      if (tr.expect_resp != EITHER && tr.error != tr.expect_resp)
        fail($sformatf("%s answered %s, expected %s", what, tr.error ? "ERROR" : "OKAY",
                       tr.expect_resp == ERROR ? "ERROR" : "OKAY"));
      if (tr.exact_cycles != 0 && tr.cycles != tr.exact_cycles)
        fail($sformatf("%s took %0d data-phase cycles, expected %0d", what, tr.cycles, tr.exact_cycles));
      if (!tr.error && tr.check_data && tr.rdata !== tr.expect_data)
        fail($sformatf("%s returned %h, expected %h", what, tr.rdata, tr.expect_data));
      if (!tr.error && tr.write && tr.size == 3'd2 && tr.addr == ADDR_CTRL)
        set_ctrl(tr.wdata[4:0], core_pos + 1);
    endfunction

    function void fab_step();
      bit ready;
      bit response;
      if (fab_rst_n !== 1'b1) begin
        foreach (bus_queue[n])
          bus_queue[n].done = 1;
        bus_queue.delete();
        if (drove != null)
          drove.done = 1;
        if (phase_tr != null)
          phase_tr.done = 1;
        drove = null;
        phase_tr = null;
        other_left = 0;
        edge_ready = 1;
        bus_ours = 1;
        bus_wait = 0;
        drive_address(filler_idle());
        bus_hsel = 0;
        bus_hwdata = rnd.next();
        return;
      end

      // address phase of the last cycle taken
      if (edge_ready) begin
        phase_tr = drove;
        drove = null;
        phase_fresh = 1;
        if (phase_tr != null && phase_tr.kind == OTHER)
          other_left = phase_tr.waits;
      end

      // data phase
      bus_ours = phase_tr == null || (phase_tr.select && phase_tr.kind != OTHER);
      bus_wait = 0;
      if (!bus_ours) begin
        bus_wait = other_left > 0;
        if (other_left > 0)
          other_left--;
      end
      ready = bus_ours ? ahb_hreadyout === 1'b1 : !bus_wait;
      response = ahb_hresp === 1'b1;
      bus_hwdata = rnd.next();
      if (phase_tr != null && phase_tr.kind == XFER && phase_tr.write)
        bus_hwdata = phase_tr.wdata;

      if (phase_tr != null && phase_tr.kind == XFER) begin
        phase_tr.cycles++;
        if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1)
          fail("ahb_hreadyout unknown in a data phase");
        if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
          fail("ahb_hresp unknown in a data phase");
        if (!ready) begin
          if (response) begin
            if (phase_tr.error_first)
              fail("ERROR response longer than two cycles");
            phase_tr.error_first = 1;
          end else if (phase_tr.error_first)
            fail("ERROR response withdrawn after its first cycle");
          if (phase_tr.cycles >= BUS_LIMIT)
            fail($sformatf("access to %h not answered within %0d fabric cycles", phase_tr.addr, BUS_LIMIT));
        end else begin
          if (response && !phase_tr.error_first)
            fail("one-cycle ERROR response");
          if (!response && phase_tr.error_first)
            fail("ERROR first cycle followed by OKAY");
          phase_tr.error = response;
          phase_tr.rdata = ahb_hrdata;
          finish_transfer(phase_tr);
          phase_tr.done = 1;
        end
      end else if (phase_tr != null && bus_ours && phase_fresh) begin
        idle_checks++;
        if (checks_on && (!ready || response))
          fail($sformatf("%s transfer not answered with a zero-wait OKAY", phase_tr.kind == BUSY ? "BUSY" : "IDLE"));
      end
      if (phase_tr != null && phase_tr.kind != XFER && ready)
        phase_tr.done = 1;
      phase_fresh = 0;

      // address phase, where a filler IDLE may give way to a transfer
      if (drove != null && drove.filler)
        drove = null;
      if (drove == null) begin
        if (bus_queue.size() > 0 && (ready || bus_queue[0].eager))
          drove = bus_queue.pop_front();
        else
          drove = filler_idle();
      end
      if (!ready && !drove.filler)
        held_cycles++;
      drive_address(drove);
      edge_ready = ready;
    endfunction

    // bus tasks
    function ahb_tr make_tr(bit write, logic [15:0] addr, logic [31:0] data, int expect_resp);
      ahb_tr tr;
      tr = new(XFER, write, addr, data);
      tr.expect_resp = expect_resp;
      if (fabric_register(addr) && addr[1:0] == 2'b00 && expect_resp != EITHER)
        tr.exact_cycles = expect_resp == OKAY ? 1 : 2;
      return tr;
    endfunction

    function ahb_tr read_tr(logic [15:0] addr, logic [31:0] value);
      ahb_tr tr;
      tr = make_tr(0, addr, '0, OKAY);
      tr.check_data = 1;
      tr.expect_data = value;
      return tr;
    endfunction

    function void post(ahb_tr tr);
      bus_queue.push_back(tr);
      last_posted = tr;
    endfunction

    function void post_idle(int count, bit select);
      ahb_tr tr;
      for (int n = 0; n < count; n++) begin
        tr = new(IDLE, rnd.next() & 1, 16'(rnd.next()), '0);
        tr.select = select;
        post(tr);
      end
    endfunction

    function void post_busy(int count);
      ahb_tr tr;
      for (int n = 0; n < count; n++) begin
        tr = new(BUSY, rnd.next() & 1, 16'(rnd.next()), '0);
        post(tr);
      end
    endfunction

    function void post_other(int waits);
      ahb_tr tr;
      tr = new(OTHER, rnd.next() & 1, 16'(rnd.next()), '0);
      tr.waits = waits;
      post(tr);
    endfunction

    task bus_wait_for(ahb_tr tr);
      while (!tr.done)
        @(negedge fab_clk);
    endtask

    task bus_run(ahb_tr tr);
      post(tr);
      bus_wait_for(tr);
    endtask

    task bus_idle();
      while (bus_queue.size() > 0 || (last_posted != null && !last_posted.done))
        @(negedge fab_clk);
      @(negedge fab_clk);
    endtask

    task bus_write(logic [15:0] addr, logic [31:0] data, int expect_resp);
      bus_run(make_tr(1, addr, data, expect_resp));
    endtask

    task bus_read_check(logic [15:0] addr, int expect_resp, logic [31:0] expect_data);
      ahb_tr tr;
      tr = make_tr(0, addr, '0, expect_resp);
      tr.check_data = 1;
      tr.expect_data = expect_data;
      bus_run(tr);
    endtask

    task ctrl_write(logic [4:0] value);
      bus_write(ADDR_CTRL, {27'(rnd.next()), value}, OKAY);
    endtask

    task status_read(output logic [31:0] value);
      ahb_tr tr;
      tr = make_tr(0, ADDR_STATUS, '0, OKAY);
      bus_run(tr);
      value = tr.rdata;
      if (value[31:13] !== '0)
        fail($sformatf("STATUS reads %h, bits 31:13 are not zero", value));
    endtask

    string status_names[12] = '{"CAL_ACTIVE", "EMPTY", "STEP_PENDING", "DUMP_BUSY", "DUMP_FULL", "BIST_BUSY",
                                "BIST_DONE", "CORE_READY", "SEQ_ERR", "OVERRUN", "CAL_RESTART", "BIST_ABORTED"};

    task status_expect(int b, bit value);
      logic [31:0] word;
      status_read(word);
      if (word[b] !== value)
        fail($sformatf("STATUS.%s reads %b, expected %b", status_names[b], word[b], value));
    endtask

    task wait_core(int cycles);
      repeat (cycles)
        @(negedge core_clk);
    endtask

    task wait_fab(int cycles);
      repeat (cycles)
        @(negedge fab_clk);
    endtask

    task wait_core_ready();
      logic [31:0] value;
      int tries;
      tries = 0;
      value = '0;
      while (value[ST_CORE_READY] !== 1'b1) begin
        status_read(value);
        tries++;
        if (tries > 100) begin
          fail("CORE_READY does not rise");
          return;
        end
      end
      core_ready_seen = 1;
    endtask

    // commands
    function void command_effect(logic [31:0] value, bit error);
      bit step_error;
      case (value)
        CMD_GRID_STEP: begin
          step_error = model.grid_step();
          if (step_error != error)
            fail($sformatf("GRID_STEP answered %s, the model says %s", error ? "ERROR" : "OKAY",
                           step_error ? "ERROR" : "OKAY"));
        end
        CMD_DUMP_CLEAR: if (!error) model.dump_clear();
        CMD_SEQ_CLEAR: if (!error) model.seq_clear();
        CMD_OVERRUN_CLEAR: if (!error) model.overrun_clear();
        default: ;
      endcase
    endfunction

    task command(logic [31:0] value, int expect_resp, output bit error);
      ahb_tr tr;
      tr = make_tr(1, ADDR_CMD, value, expect_resp);
      if (value == CMD_GRID_STEP)
        step_flight++;
      if (value == CMD_BIST_START && bist_state == 0)
        bist_state = 1;
      bus_run(tr);
      error = tr.error;
      if (value == CMD_GRID_STEP)
        step_flight--;
      if (value == CMD_BIST_START && bist_state == 1) begin
        if (!tr.error) begin
          model.bist_run();
          bist_state = 2;
          bist_running_pos = core_pos;
        end else
          bist_state = 0;
      end
      command_effect(value, tr.error);
    endtask

    task cmd(logic [31:0] value);
      bit error;
      command(value, OKAY, error);
    endtask

    task grid_step(int expect_resp);
      bit error;
      command(CMD_GRID_STEP, expect_resp, error);
    endtask

    // matrix and dump access
    function ahb_tr matrix_read_tr(int p, int s, int c);
      ahb_tr tr;
      logic [31:0] value;
      tr = make_tr(0, matrix_address(p, s, c / 4, c % 4), '0, OKAY);
      tr.check_data = model.matrix_read(p, s, c, value);
      tr.expect_data = value;
      return tr;
    endfunction

    // the caller has made the store reachable, so the model takes the write at once
    function ahb_tr matrix_write_tr(int p, int s, int c, logic [31:0] value);
      ahb_tr tr;
      tr = make_tr(1, matrix_address(p, s, c / 4, c % 4), value, OKAY);
      model.matrix_write(p, s, c, value);
      return tr;
    endfunction

    int dump_known = 0;

    function ahb_tr dump_read_tr(int p, int s, int k, int half);
      ahb_tr tr;
      logic [31:0] value;
      tr = make_tr(0, dump_address(p, s, k, half), '0, OKAY);
      tr.check_data = model.dump_read(p, s, k, half, value);
      tr.expect_data = value;
      dump_known += tr.check_data;
      return tr;
    endfunction

    task load_matrices(int slots);
      for (int s = 0; s < slots; s++)
        for (int p = 0; p < PARTITIONS; p++)
          for (int c = 0; c < 16; c++)
            post(matrix_write_tr(p, s, c, rnd.coef(c / 4, c % 4)));
      bus_idle();
    endtask

    function void queue_bin(logic [103:0] data, int gap);
      bin_item_t item;
      item.data = data;
      item.gap = gap;
      bin_queue.push_back(item);
    endfunction

    function void queue_bins(int first, int count, int gap_max);
      for (int n = 0; n < count; n++)
        queue_bin(rnd.bin(first + n), gap_max == 0 ? 0 : rnd.range(0, gap_max));
    endfunction

    task wait_accepted(longint count);
      while (accepted_total < count)
        @(negedge core_clk);
    endtask

    task wait_stream_done();
      while (bin_queue.size() > 0 || have_next || offering || expected.size() > 0)
        @(negedge core_clk);
      wait_core(2);
    endtask

    task hold_on();
      ctrl_write(ctrl | 5'b00010);
      wait_core(30);
    endtask

    task hold_off();
      ctrl_write(ctrl & 5'b11101);
    endtask

    task set_cal(bit value);
      logic [4:0] next;
      next = ctrl;
      next[CTRL_CAL] = value;
      ctrl_write(next);
      wait_core(60);
    endtask

    task wait_dump_full();
      wait_stream_done();
      wait_core(DUMP_TAIL + 30);
      status_expect(ST_DUMP_FULL, 1);
      status_expect(ST_DUMP_BUSY, 0);
    endtask

    logic [31:0] bist_fail_expect = '0;

    task bist_wait_done(output int cycles);
      logic [31:0] value;
      longint start;
      start = bist_running_pos;
      forever begin
        status_read(value);
        if (value[ST_BIST_BUSY] === 1'b1 && value[ST_BIST_DONE] === 1'b1)
          fail("BIST_BUSY and BIST_DONE both set");
        if (value[ST_BIST_DONE] === 1'b1 && value[ST_BIST_BUSY] === 1'b0)
          break;
        if (core_pos - start > 6500) begin
          fail("BIST_DONE does not rise");
          break;
        end
      end
      cycles = int'(core_pos - start);
      bist_state = 0;
      if (cycles > 6000)
        fail($sformatf("MBIST took %0d cycles", cycles));
      bus_read_check(ADDR_BIST_FAIL, OKAY, bist_fail_expect);
    endtask

    task start_run();
      #1;
      set_core_reset(0);
      set_fab_reset(0);
      wait_core(12);
      checks_on = 1;
      @(negedge fab_clk);
      #(rnd.range(1, 15));
      set_fab_reset(1);
      wait_core(rnd.range(1, 6));
      #(rnd.range(1, 7));
      set_core_reset(1);
      wait_core_ready();
    endtask

    // partition clocks at rest
    task rest_check(int cycles);
      longint edges[16];
      longint last;
      last = 0;
      foreach (run_until[p])
        if (run_until[p] > last)
          last = run_until[p];
      while (core_pos <= last)
        @(negedge core_clk);
      for (int n = 0; n < 16; n++)
        edges[n] = sram_fault_pkg::clock_edges[5 * (n / 4) + n % 4];
      wait_core(cycles);
      for (int n = 0; n < 16; n++)
        if (sram_fault_pkg::clock_edges[5 * (n / 4) + n % 4] != edges[n])
          fail($sformatf("macro %0d clock gave %0d edges in %0d cycles after the stream stopped", 5 * (n / 4) + n % 4,
                         sram_fault_pkg::clock_edges[5 * (n / 4) + n % 4] - edges[n], cycles));
    endtask

    // a pass of 256 bins in four quarters with their own gaps, where a gap
    // of 0 draws 1, 2 or 7 for every bin
    function void queue_gap_pass(int gaps[4]);
      int gap;
      for (int n = 0; n < 256; n++) begin
        gap = gaps[n / 64];
        if (gap == 0)
          gap = rnd.range(0, 2) == 0 ? 1 : rnd.range(0, 1) ? 2 : 7;
        queue_bin(rnd.bin(n), gap);
      end
    endfunction

    // restarts expected in the quarter with gap 7, where each partition rests
    // 16 cycles between its bins
    task gap_pass(int gaps[4], bit step);
      longint base;
      int restarts;
      int seven;
      longint seen_before;
      longint expect_before;
      base = accepted_total;
      seen_before = sram_fault_pkg::enables_seen;
      expect_before = access_expect;
      sram_fault_pkg::watch_enables = 1;
      seven = 0;
      foreach (gaps[q])
        if (gaps[q] == 7)
          seven = q;
      queue_gap_pass(gaps);
      if (step) begin
        wait_accepted(base + 4);
        grid_step(OKAY);
      end
      wait_accepted(base + 64 * seven + 4);
      restarts = clock_restarts;
      wait_accepted(base + 64 * seven + 64);
      if (clock_restarts - restarts < 56)
        fail($sformatf("%0d of 60 bins with 7-cycle gaps found their partition clock stopped", clock_restarts - restarts));
      wait_stream_done();
      if (accepted_total - base != 256 || dropped_total != 0)
        fail($sformatf("bench: %0d bins accepted, %0d dropped", accepted_total - base, dropped_total));

      // the last bin's writes land within its latency; the dump buffer's
      // write of its last word within the dump window's tail
      wait_core(DUMP_TAIL + 8);
      sram_fault_pkg::watch_enables = 0;
      if (sram_fault_pkg::enables_seen - seen_before != access_expect - expect_before)
        fail($sformatf("%0d memory enable samples in a pass of 256 bins, where the plan gives %0d",
                       sram_fault_pkg::enables_seen - seen_before, access_expect - expect_before));
      else
        note($sformatf("%0d memory enable samples in a pass of 256 bins, as the plan gives",
                       sram_fault_pkg::enables_seen - seen_before));
    endtask

    task test_gaps();
      int orders[4][4] = '{'{1, 2, 7, 0}, '{7, 0, 2, 1}, '{2, 7, 1, 0}, '{0, 1, 7, 2}};

      hold_on();
      load_matrices(SLOTS);
      hold_off();
      wait_core(40);

      // correction mode
      gap_pass(orders[0], 0);
      rest_check(200);
      gap_pass(orders[1], 0);
      rest_check(200);
      status_expect(ST_SEQ_ERR, 0);
      status_expect(ST_EMPTY, 1);

      // fresh pass with a step, then the dump pass
      set_cal(1);
      gap_pass(orders[2], 1);
      rest_check(200);
      status_expect(ST_STEP_PENDING, 1);
      gap_pass(orders[3], 0);
      wait_dump_full();
      rest_check(200);
      for (int n = 0; n < 128; n++)
        post(dump_read_tr(rnd.range(0, 3), rnd.range(0, 63), rnd.range(0, 7), rnd.range(0, 1)));
      bus_idle();
      cmd(CMD_DUMP_CLEAR);
      set_cal(0);
      status_expect(ST_SEQ_ERR, 0);
    endtask

    // a checked good transfer at once after an ERROR
    int good_pick = 0;

    function void post_good(bit matrix_ok, bit eager);
      ahb_tr tr;
      logic [4:0] next;
      int p;
      int s;
      int c;
      logic [31:0] value;
      int pick;
      pick = good_pick % 5;
      good_pick++;
      if (!matrix_ok && (pick == 2 || pick == 4))
        pick = pick == 2 ? 0 : 1;
      p = rnd.range(0, 3);
      s = rnd.range(0, 3);
      c = rnd.range(0, 15);
      case (pick)
        0: tr = read_tr(ADDR_CTRL, {27'd0, ctrl});
        1: begin
          next = ctrl ^ 5'b00100;
          tr = make_tr(1, ADDR_CTRL, {27'(rnd.next()), next}, OKAY);
          tr.eager = eager;
          post(tr);
          tr = read_tr(ADDR_CTRL, {27'd0, next});
        end
        2: tr = matrix_read_tr(p, s, c);
        3: tr = read_tr(rnd.range(0, 1) ? ADDR_CMD : ADDR_CLEAR, 32'd0);
        default: begin
          value = rnd.next();
          tr = matrix_write_tr(p, s, c, value);
          tr.eager = eager;
          post(tr);
          tr = matrix_read_tr(p, s, c);
        end
      endcase
      tr.eager = eager;
      post(tr);
    endfunction

    int refused = 0;

    task error_then_good(ahb_tr bad, bit matrix_ok);
      bit eager;
      eager = refused % 2;
      refused++;
      bad.expect_resp = ERROR;
      if (fabric_register(bad.addr) && bad.addr[1:0] == 2'b00)
        bad.exact_cycles = 2;
      post(bad);
      post_good(matrix_ok, eager);
      bus_idle();
    endtask

    function ahb_tr sized(ahb_tr tr, logic [2:0] size);
      tr.size = size;
      tr.exact_cycles = fabric_register(tr.addr) ? 2 : 0;
      return tr;
    endfunction

    // write, gap, read back
    task write_gap_read(logic [15:0] addr, logic [31:0] value, logic [31:0] readback, int kind, int count, bit eager);
      ahb_tr tr;
      post(make_tr(1, addr, value, OKAY));
      case (kind)
        0: post_idle(count, 1);
        1: post_idle(count, 0);
        2: post_busy(count);
        3: post_other(count);
        default: ;
      endcase
      tr = read_tr(addr, readback);
      tr.eager = eager;
      post(tr);
      bus_idle();
    endtask

    task test_ahb();
      logic [31:0] value;
      logic [4:0] next;
      bit error;
      int p;
      int s;
      int c;
      int cycles;
      longint base;
      logic [15:0] unmapped[8] = '{16'h0014, 16'h0018, 16'h0040, 16'h0100, 16'h2000, 16'h3FFC, 16'hC000, 16'hFFFC};
      logic [2:0] sizes[4] = '{3'd0, 3'd1, 3'd3, 3'd4};
      logic [31:0] bad_commands[4] = '{32'h03, 32'h18, 32'h20, 32'h8000_0000};

      hold_on();
      load_matrices(4);

      // lone write, idle bus, read back
      for (int n = 0; n < 8; n++) begin
        next = {rnd.range(0, 1) == 1, 1'b1, 1'b0};
        post(make_tr(1, ADDR_CTRL, {27'(rnd.next()), next}, OKAY));
        post_idle(rnd.range(1, 3), n % 2);
        bus_idle();
        wait_fab(n % 2 == 0 ? 1 : rnd.range(2, 12));
        bus_read_check(ADDR_CTRL, OKAY, {27'd0, next});
        p = rnd.range(0, 3);
        s = rnd.range(0, 3);
        c = rnd.range(0, 15);
        post(matrix_write_tr(p, s, c, rnd.next()));
        post_idle(rnd.range(1, 3), n % 2);
        bus_idle();
        wait_fab(n % 2 == 0 ? 1 : rnd.range(2, 12));
        bus_run(matrix_read_tr(p, s, c));
      end

      // IDLE selected or not, BUSY, the other slave's waits, read held or not
      for (int kind = 0; kind < 5; kind++)
        for (int n = 0; n < 6; n++) begin
          next = {ctrl[2] ^ 1'b1, 1'b1, 1'b0};
          write_gap_read(ADDR_CTRL, {27'(rnd.next()), next}, {27'd0, next}, kind, n % 3 == 2 ? 5 : n % 3 + 1, n >= 3);
          p = rnd.range(0, 3);
          s = rnd.range(0, 3);
          c = rnd.range(0, 15);
          value = rnd.next();
          model.matrix_write(p, s, c, value);
          write_gap_read(matrix_address(p, s, c / 4, c % 4), value, value, kind, n % 3 == 2 ? 5 : n % 3 + 1, n >= 3);
        end

      // behind the other slave's wait states
      for (int waits = 1; waits <= 6; waits++) begin
        post_other(waits);
        p = rnd.range(0, 3);
        s = rnd.range(0, 3);
        c = rnd.range(0, 15);
        value = rnd.next();
        begin
          ahb_tr tr;
          tr = matrix_write_tr(p, s, c, value);
          tr.eager = 1;
          post(tr);
          post_other(waits);
          tr = matrix_read_tr(p, s, c);
          tr.eager = 1;
          post(tr);
          post_other(waits);
          tr = read_tr(ADDR_CTRL, {27'd0, ctrl});
          tr.eager = 1;
          post(tr);
        end
        bus_idle();
      end

      // back to back over wait states
      for (int n = 0; n < 16; n++) begin
        ahb_tr tr;
        p = rnd.range(0, 3);
        s = rnd.range(0, 3);
        c = rnd.range(0, 15);
        value = rnd.next();
        tr = matrix_write_tr(p, s, c, value);
        tr.eager = 1;
        post(tr);
        tr = matrix_read_tr(p, s, c);
        tr.eager = 1;
        post(tr);
        if (n % 4 == 3) begin
          tr = read_tr(ADDR_CTRL, {27'd0, ctrl});
          tr.eager = 1;
          post(tr);
        end
      end
      bus_idle();
      if (held_cycles == 0)
        fail("bench: no address phase was held over a wait state");

      // refused transfers
      foreach (unmapped[n]) begin
        error_then_good(make_tr(1, unmapped[n], rnd.next(), ERROR), 1);
        error_then_good(make_tr(0, unmapped[n], '0, ERROR), 1);
      end
      foreach (sizes[n]) begin
        error_then_good(sized(make_tr(1, ADDR_CTRL, 32'h7, ERROR), sizes[n]), 1);
        error_then_good(sized(make_tr(0, ADDR_STATUS, '0, ERROR), sizes[n]), 1);
        error_then_good(sized(make_tr(1, matrix_address(0, 1, 2, 3), rnd.next(), ERROR), sizes[n]), 1);
        error_then_good(sized(make_tr(0, dump_address(1, 2, 3, 0), '0, ERROR), sizes[n]), 1);
        error_then_good(sized(make_tr(1, ADDR_CMD, CMD_SEQ_CLEAR, ERROR), sizes[n]), 1);
      end
      for (int offset = 1; offset < 4; offset++) begin
        error_then_good(make_tr(1, ADDR_CTRL + 16'(offset), 32'h7, ERROR), 1);
        error_then_good(make_tr(0, ADDR_STATUS + 16'(offset), '0, ERROR), 1);
        error_then_good(make_tr(0, matrix_address(2, 1, 0, 3) + 16'(offset), '0, ERROR), 1);
        error_then_good(make_tr(1, ADDR_CMD + 16'(offset), CMD_SEQ_CLEAR, ERROR), 1);
      end
      error_then_good(make_tr(1, ADDR_STATUS, 32'hFFFF_FFFF, ERROR), 1);
      error_then_good(make_tr(1, ADDR_BIST_FAIL, 32'hFFFF_FFFF, ERROR), 1);
      for (int n = 0; n < 4; n++)
        error_then_good(make_tr(1, dump_address(n, rnd.range(0, 63), rnd.range(0, 7), rnd.range(0, 1)), rnd.next(), ERROR), 1);
      foreach (bad_commands[n])
        error_then_good(make_tr(1, ADDR_CMD, bad_commands[n], ERROR), 1);
      error_then_good(make_tr(1, ADDR_CMD, CMD_GRID_STEP, ERROR), 1);
      command_effect(CMD_GRID_STEP, 1);
      status_expect(ST_OVERRUN, 0);

      // core held in reset, then a lone CLEAR write
      set_cal(1);
      @(posedge core_clk);
      #1;
      set_core_reset(0);
      wait_fab(6);
      status_expect(ST_CORE_READY, 0);
      error_then_good(make_tr(0, matrix_address(1, 2, 0, 1), '0, ERROR), 0);
      error_then_good(make_tr(1, matrix_address(3, 0, 2, 2), rnd.next(), ERROR), 0);
      error_then_good(make_tr(0, dump_address(2, 5, 1, 1), '0, ERROR), 0);
      error_then_good(make_tr(1, ADDR_CMD, CMD_SEQ_CLEAR, ERROR), 0);
      error_then_good(make_tr(1, ADDR_CMD, CMD_BIST_START, ERROR), 0);
      @(posedge fab_clk);
      #(rnd.range(1, 7));
      set_core_reset(1);
      wait_core_ready();
      status_expect(ST_CAL_RESTART, 1);
      post(make_tr(1, ADDR_CLEAR, 32'h0000_0400, OKAY));
      bus_idle();
      wait_fab(3);
      status_expect(ST_CAL_RESTART, 0);
      set_cal(0);
      hold_off();

      // matrix access under a correction stream
      base = accepted_total;
      queue_bins(0, 256, 0);
      wait_accepted(base + 20);
      for (int n = 0; n < 6; n++) begin
        error_then_good(matrix_read_tr(rnd.range(0, 3), rnd.range(0, 63), rnd.range(0, 15)), 0);
        error_then_good(make_tr(1, matrix_address(rnd.range(0, 3), rnd.range(0, 63), 1, 1), rnd.next(), ERROR), 0);
      end
      if (accepted_total - base > 250)
        fail("bench: the stream ended before the refused matrix accesses");
      wait_stream_done();

      // grid step while one is pending
      set_cal(1);
      queue_bin(rnd.bin(0), 0);
      wait_stream_done();
      grid_step(OKAY);
      error_then_good(make_tr(1, ADDR_CMD, CMD_GRID_STEP, ERROR), 1);
      command_effect(CMD_GRID_STEP, 1);
      wait_fab(6);
      status_expect(ST_OVERRUN, 1);
      post(make_tr(1, ADDR_CMD, CMD_OVERRUN_CLEAR, OKAY));
      bus_idle();
      model.overrun_clear();
      wait_fab(6);
      status_expect(ST_OVERRUN, 0);
      set_cal(0);
      queue_bins(0, 4, 0);
      wait_stream_done();
      status_expect(ST_STEP_PENDING, 0);

      // refusals during MBIST
      command(CMD_BIST_START, OKAY, error);
      error_then_good(make_tr(1, ADDR_CMD, CMD_BIST_START, ERROR), 0);
      error_then_good(make_tr(0, matrix_address(0, 3, 3, 0), '0, ERROR), 0);
      error_then_good(make_tr(0, dump_address(3, 60, 7, 1), '0, ERROR), 0);
      bist_fail_expect = '0;
      bist_wait_done(cycles);
      if (idle_checks < 100)
        fail($sformatf("bench: only %0d IDLE or BUSY data phases were judged", idle_checks));
      note($sformatf("%0d refused transfers, each followed at once by a good one; %0d address cycles held over wait states",
                     refused, held_cycles));
    endtask

    task test_dump_read();
      longint base;
      int buffer;
      int order[$];
      int pick;
      int swap;
      int errors;
      ahb_tr tr;

      hold_on();
      load_matrices(4);
      hold_off();

      // reads during the dump pass
      set_cal(1);
      base = accepted_total;
      queue_bins(0, 256, 3);
      wait_accepted(base + 40);
      grid_step(OKAY);
      queue_bins(0, 256, 3);
      wait_accepted(base + 256 + 24);
      errors = 0;
      while (accepted_total < base + 256 + 200) begin
        if (!model.dump_busy)
          fail("bench: the dump pass is not running");
        tr = dump_read_tr(rnd.range(0, 3), rnd.range(0, 63), rnd.range(0, 7), rnd.range(0, 1));
        error_then_good(tr, 1);
        errors++;
      end
      wait_dump_full();
      note($sformatf("%0d dump reads during the dump pass", errors));

      // two buffers under accumulate passes
      dump_known = 0;
      base = accepted_total;
      queue_bins(0, 256 * 8, 2);
      for (int n = 0; n < 2048; n++)
        post(dump_read_tr(n / 1024, (n % 1024) / 16, (n / 2) % 8, n % 2));
      bus_idle();
      note($sformatf("%0d bins taken while two dump buffers were read", accepted_total - base));
      wait_stream_done();

      // other two in random order, with gaps and waits
      for (int n = 0; n < 2048; n++)
        order.push_back(n);
      for (int n = 2047; n > 0; n--) begin
        pick = rnd.range(0, n);
        swap = order[n];
        order[n] = order[pick];
        order[pick] = swap;
      end
      foreach (order[n]) begin
        buffer = 2 + order[n] / 1024;
        pick = order[n] % 1024;
        tr = dump_read_tr(buffer, pick / 16, (pick / 2) % 8, pick % 2);
        tr.eager = rnd.range(0, 1);
        case (rnd.range(0, 7))
          0: post_idle(rnd.range(1, 3), rnd.range(0, 1));
          1: post_other(rnd.range(1, 3));
          default: ;
        endcase
        post(tr);
      end
      bus_idle();
      if (dump_known != 4 * 1024)
        fail($sformatf("bench: %0d of the 4096 dump locations read have known contents", dump_known));
      cmd(CMD_DUMP_CLEAR);
      status_expect(ST_DUMP_FULL, 0);
      set_cal(0);
    endtask

    // MBIST sent as soon as the dump pass's bin 255 is taken, with one
    // fault planted or none
    task dump_then_bist(int macro, int kind);
      longint base;
      bit error;
      int cycles;
      int width;
      base = accepted_total;
      queue_bins(0, 256, 0);
      wait_accepted(base + 40);
      grid_step(OKAY);
      queue_bins(0, 256, 0);
      wait_accepted(base + 256 + 1);
      watch_index = 255;
      watch_hit = 0;
      while (!watch_hit)
        @(negedge core_clk);
      watch_index = -1;
      if (!model.dump_busy)
        fail("bench: MBIST does not follow a dump pass");
      if (macro >= 0) begin
        width = macro % 5 == 0 || macro % 5 == 4 ? 64 : 32;
        sram_fault_pkg::fault_kind = kind;
        sram_fault_pkg::fault_macro = macro;
        sram_fault_pkg::fault_addr = rnd.range(0, 511);
        sram_fault_pkg::fault_other = (sram_fault_pkg::fault_addr + rnd.range(1, 511)) % 512;
        sram_fault_pkg::fault_bit = rnd.range(0, width - 1);
        sram_fault_pkg::fault_value = rnd.range(0, 1);
      end
      bist_fail_expect = macro >= 0 ? 32'd1 << macro : 32'd0;
      command(CMD_BIST_START, OKAY, error);
      bist_wait_done(cycles);
      sram_fault_pkg::clear();
    endtask

    task test_mbist_after_dump();
      int order[20];
      int pick;
      int swap;
      int kinds[4] = '{sram_fault_pkg::FAULT_STUCK, sram_fault_pkg::FAULT_STUCK,
                       sram_fault_pkg::FAULT_COUPLING, sram_fault_pkg::FAULT_DECODER};

      set_cal(1);
      dump_then_bist(-1, 0);
      status_expect(ST_DUMP_FULL, 0);
      status_expect(ST_CAL_ACTIVE, 0);

      foreach (order[n])
        order[n] = n;
      for (int n = 19; n > 0; n--) begin
        pick = rnd.range(0, n);
        swap = order[n];
        order[n] = order[pick];
        order[pick] = swap;
      end
      foreach (order[n])
        dump_then_bist(order[n], kinds[n % 4]);

      // memories after the last MBIST
      set_cal(0);
      hold_on();
      load_matrices(4);
      hold_off();
      queue_bins(0, 16, 1);
      wait_stream_done();
    endtask

    function realtime watchdog_ns(string name);
      case (name)
        "gaps": return 3.0e6;
        "ahb": return 2.0e6;
        "dump_read": return 2.0e6;
        "mbist_after_dump": return 3.0e6;
        default: return 1.0e5;
      endcase
    endfunction

    task run(string name);
      start_run();
      case (name)
        "gaps": test_gaps();
        "ahb": test_ahb();
        "dump_read": test_dump_read();
        "mbist_after_dump": test_mbist_after_dump();
        default: fail($sformatf("unknown run %s", name));
      endcase
      wait_stream_done();
      bus_idle();
      if (results_total != accepted_total - dropped_total)
        fail($sformatf("%0d results for %0d bins", results_total, accepted_total - dropped_total));
      $display("FIGURE cycles %0d", core_sample);
      note($sformatf("%0d bins accepted, %0d dropped, %0d results; %0d partition clock restarts", accepted_total,
                     dropped_total, results_total, clock_restarts));
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
    endtask

  endclass

  testbench tb = new();

  always @(negedge core_clk) begin
    tb.core_step();
    in_valid = tb.drive_valid;
    in_data = tb.drive_data;
  end

  always @(negedge fab_clk) begin
    tb.fab_step();
    ahb_hsel = tb.bus_hsel;
    ahb_haddr = tb.bus_haddr;
    ahb_htrans = tb.bus_htrans;
    ahb_hwrite = tb.bus_hwrite;
    ahb_hsize = tb.bus_hsize;
    ahb_hburst = tb.bus_hburst;
    ahb_hprot = tb.bus_hprot;
    ahb_hwdata = tb.bus_hwdata;
    phase_ours = tb.bus_ours;
    other_wait = tb.bus_wait;
  end

  always @(negedge core_rst_n)
    tb.on_core_reset();

  always @(posedge core_rst_n)
    tb.on_core_release();

  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    tb.rnd.reseed(seed);
    tb.note($sformatf("run %s, seed %0d", test_name, seed));
    fork
      begin
        #(tb.watchdog_ns(test_name));
        tb.fail($sformatf("watchdog: run %s did not finish", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    tb.run(test_name);
    $finish;
  end

endmodule
