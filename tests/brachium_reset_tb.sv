`timescale 1ns/1ps

module brachium_reset_tb;

  import brachium_model::*;

  localparam int FAB_PS = 16667;
  localparam realtime FAB_OFFSET = 2.719;
  localparam int BUS_LIMIT = 24;
  localparam int READY_LIMIT = 10;
  localparam int PHASES = 32;
  localparam int ROUNDS = 2;
  localparam int STOP_REPEATS = 6;
  localparam int BIST_PHASES = 16;
  localparam int RACE_TRIALS = 96;
  localparam int RACE_HOLD = 3;
  localparam int RACE_READS = 30;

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

  assign ahb_hready = ahb_hreadyout;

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

  string test_name = "";
  int seed = 1;
  real core_period = 8.333;
  longint core_ps = 8333;

  // core clock with stop and stretch
  logic core_run = 1;
  logic core_stopped = 0;
  longint core_stretch_ps = 0;
  longint core_rise_ps = 0;

  initial begin
    int high_ps;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    core_ps = longint'(core_period * 1000.0);
    high_ps = int'(core_ps / 2);
    forever begin
      #((core_ps - high_ps) / 1000.0);
      if (core_stretch_ps > 0) begin
        #(core_stretch_ps / 1000.0);
        core_stretch_ps = 0;
      end
      if (!core_run) begin
        core_stopped = 1;
        wait (core_run);
        core_stopped = 0;
      end
      core_clk = 1;
      core_rise_ps = now_ps();
      #(high_ps / 1000.0);
      core_clk = 0;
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

  longint fab_pos = 0;
  longint fab_rise_ps = 0;

  always @(posedge fab_clk) begin
    fab_pos <= fab_pos + 1;
    fab_rise_ps = now_ps();
  end

  // go through a real variable, because Verilator rounds $realtime to whole
  // nanoseconds inside an integer cast
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // seeded random numbers
  longint unsigned random_state = 0;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // a failed check is counted and the run goes on, so that its summary gives
  // the failures over all its resets
  int error_count = 0;

  function automatic void miss(string text);
    error_count++;
    $display("%0.1f ns: FAILED %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  function automatic string tally(string what, int count, int total);
    return $sformatf("%s in %0d of %0d resets", what, count, total);
  endfunction

  // in_ready and ahb_irq watch
  bit ready_watch = 0;
  int ready_low = 0;
  int ready_cycles = 0;
  int ready_fell = -1;
  bit irq_watch = 0;
  int irq_high = 0;

  always @(negedge core_clk)
    if (ready_watch) begin
      ready_cycles++;
      if (in_ready !== 1'b1) begin
        if (ready_low == 0)
          ready_fell = ready_cycles;
        ready_low++;
      end
    end

  always @(negedge fab_clk)
    if (irq_watch && ahb_irq !== 1'b0)
      irq_high++;

  // AHB-Lite master
  task automatic bus_park();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'(random_next());
    ahb_hwrite = random_next() & 1;
  endtask

  // a transfer returns at the falling edge before the rising edge that ends
  // its data phase, so the next address phase can follow at once
  task automatic transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata, output bit error,
                          output logic [31:0] rdata, output int cycles);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'(random_next());
    ahb_hprot = 4'(random_next());
    @(negedge fab_clk);
    ahb_hwdata = write ? wdata : random_next();
    bus_park();
    cycles = 1;
    error = 1;
    rdata = '0;
    while (ahb_hreadyout !== 1'b1) begin
      if (cycles >= BUS_LIMIT) begin
        miss($sformatf("%s %h not answered within %0d fabric cycles", write ? "write" : "read", addr, BUS_LIMIT));
        return;
      end
      @(negedge fab_clk);
      cycles++;
    end
    if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
      miss($sformatf("ahb_hresp is %b at the end of a data phase", ahb_hresp));
    error = ahb_hresp !== 1'b0;
    rdata = ahb_hrdata;
  endtask

  task automatic bus_write(logic [15:0] addr, logic [31:0] data, output bit error);
    logic [31:0] rdata;
    int cycles;
    transfer(1, addr, data, error, rdata, cycles);
  endtask

  task automatic status_read(output logic [31:0] value);
    bit error;
    int cycles;
    transfer(0, ADDR_STATUS, '0, error, value, cycles);
    if (error || cycles != 1)
      miss($sformatf("STATUS read answered %s after %0d cycles", error ? "ERROR" : "OKAY", cycles));
  endtask

  task automatic command(logic [31:0] value);
    bit error;
    bus_write(ADDR_CMD, value, error);
    if (error)
      miss($sformatf("CMD %h answered ERROR", value));
  endtask

  task automatic ctrl_write(logic [4:0] value);
    bit error;
    bus_write(ADDR_CTRL, {27'd0, value}, error);
    if (error)
      miss("CTRL write answered ERROR");
  endtask

  // STATUS polling
  task automatic status_until(logic [12:0] mask, logic [12:0] value, int reads, string what);
    logic [31:0] word;
    for (int n = 0; n < reads; n++) begin
      status_read(word);
      if ((word[12:0] & mask) === value)
        return;
    end
    miss($sformatf("bench: %s not seen in %0d STATUS reads (last %h)", what, reads, word));
  endtask

  function automatic logic [12:0] bit_of(int index);
    return 13'(1) << index;
  endfunction

  // bins
  task automatic send_bin(int index);
    int re[4];
    int im[4];
    int waited;
    foreach (re[i]) begin
      re[i] = random_range(-2048, 2047);
      im[i] = random_range(-2048, 2047);
    end
    @(negedge core_clk);
    in_valid = 1;
    in_data = make_bin(index, re, im);
    waited = 0;
    while (in_ready !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 100)
      miss($sformatf("bench: bin %0d not taken in 100 core cycles", index));
    @(negedge core_clk);
    in_valid = 0;
    in_data = {random_next(), random_next(), random_next(), random_next()};
  endtask

  // resets
  task automatic power_up();
    core_run = 1;
    core_rst_n = 0;
    fab_rst_n = 0;
    bus_park();
    repeat (12)
      @(negedge core_clk);
    @(posedge fab_clk);
    #(random_range(300, 3000) / 1000.0);
    fab_rst_n = 1;
    repeat (random_range(1, 6))
      @(negedge core_clk);
    #(random_range(1, 7));
    core_rst_n = 1;
    @(negedge fab_clk);
    status_until(bit_of(ST_CORE_READY), bit_of(ST_CORE_READY), 100, "CORE_READY after power-up");
  endtask

  // fabric reset with core_clk stopped
  task automatic stopped_reset(output int hold, output int restart);
    repeat (random_range(1, 4))
      @(negedge fab_clk);
    core_run = 0;
    wait (core_stopped);
    repeat (random_range(1, 4))
      @(negedge fab_clk);
    #(random_range(0, 8000) / 1000.0);
    fab_rst_n = 0;
    hold = random_range(2, 5);
    repeat (hold)
      @(posedge fab_clk);
    #(random_range(300, 2000) / 1000.0);
    fab_rst_n = 1;
    restart = random_range(3, 20);
    repeat (restart)
      @(posedge fab_clk);
    #(random_range(500, 15000) / 1000.0);
    ready_low = 0;
    ready_cycles = 0;
    ready_fell = -1;
    ready_watch = 1;
    core_run = 1;
  endtask

  // one-edge fabric reset; the next low phase of core_clk is stretched so
  // that the reset is asserted phase_ps after a core rising edge
  task automatic edge_reset(longint phase_ps, output longint release_pos, output longint lead_ps);
    longint start_ps;
    longint edge_ps;
    longint assert_ps;
    @(posedge core_clk);
    start_ps = now_ps();
    edge_ps = fab_rise_ps + FAB_PS * ((start_ps + 40000 - fab_rise_ps) / FAB_PS + 1);
    lead_ps = random_range(400, 5200);
    assert_ps = edge_ps - lead_ps;
    core_stretch_ps = ((assert_ps - phase_ps - start_ps - core_ps) % core_ps + core_ps) % core_ps;
    #((assert_ps - now_ps()) / 1000.0);
    fab_rst_n = 0;
    if (now_ps() - core_rise_ps != phase_ps)
      miss($sformatf("bench: reset asserted %0d ps after a core edge, expected %0d ps", now_ps() - core_rise_ps,
                     phase_ps));
    @(posedge fab_clk);
    if (now_ps() != edge_ps)
      miss($sformatf("bench: fabric edge at %0d ps, expected %0d ps", now_ps(), edge_ps));
    #(random_range(300, 1500) / 1000.0);
    fab_rst_n = 1;
    @(negedge fab_clk);
    release_pos = fab_pos;
  endtask

  function automatic string reset_name(int step, longint lead_ps);
    return $sformatf("at phase %0d of %0d, %0d ps before the fabric edge", step, PHASES, lead_ps);
  endfunction

  function automatic longint sweep_phase(int step, int steps);
    return ((2 * step + 1) * core_ps) / (2 * steps);
  endfunction

  // last command before a stopped-clock reset
  task automatic stop_case(int repeats, logic [31:0] last_command, logic [12:0] mask, logic [12:0] want,
                           string what);
    int hold;
    int restart;
    int first_ready;
    int wrong;
    int failed;
    int low_total;
    logic [31:0] word;
    logic [31:0] bad_word;
    failed = 0;
    for (int r = 0; r < repeats; r++) begin
      power_up();
      case (last_command)
        CMD_BIST_START: begin
          command(CMD_BIST_START);
          status_until(bit_of(ST_BIST_BUSY) | bit_of(ST_BIST_DONE), bit_of(ST_BIST_DONE), 3500, "BIST_DONE");
        end
        CMD_SEQ_CLEAR: begin
          command(CMD_SEQ_CLEAR);
          send_bin(0);
          send_bin(2);
          @(negedge fab_clk);
          status_until(bit_of(ST_SEQ_ERR) | bit_of(ST_EMPTY), bit_of(ST_SEQ_ERR) | bit_of(ST_EMPTY), 40,
                       "SEQ_ERR after bin 2 followed bin 0");
        end
        default: begin
          ctrl_write(5'b00001);
          repeat (20)
            @(negedge core_clk);
          send_bin(0);
          @(negedge fab_clk);
          status_until(bit_of(ST_CAL_ACTIVE) | bit_of(ST_EMPTY), bit_of(ST_CAL_ACTIVE) | bit_of(ST_EMPTY), 40,
                       "CAL_ACTIVE after bin 0");
          command(CMD_GRID_STEP);
          status_until(bit_of(ST_STEP_PENDING), bit_of(ST_STEP_PENDING), 10, "STEP_PENDING");
        end
      endcase

      stopped_reset(hold, restart);

      // back-to-back STATUS reads
      first_ready = -1;
      wrong = 0;
      bad_word = '0;
      @(negedge fab_clk);
      for (int n = 0; n < 30; n++) begin
        status_read(word);
        if (word[ST_CORE_READY] === 1'b1) begin
          if (first_ready < 0)
            first_ready = n + 1;
          if ((word[12:0] & mask) !== want) begin
            if (wrong == 0)
              bad_word = word;
            wrong++;
          end
        end
      end
      repeat (10)
        @(negedge core_clk);
      ready_watch = 0;
      low_total = ready_low;

      if (first_ready < 0)
        miss("CORE_READY did not rise within 30 fabric cycles of the clock's return");
      if (wrong > 0)
        miss($sformatf("STATUS %h after the clock returned (%s), in %0d of the reads with CORE_READY", bad_word,
                       what, wrong));
      if (low_total > 0)
        miss($sformatf("in_ready fell at core cycle %0d after the clock returned, low in %0d of %0d cycles", ready_fell,
                       low_total, ready_cycles));
      if (wrong > 0 || low_total > 0 || first_ready < 0)
        failed++;
      note($sformatf("reset %0d: held %0d fabric cycles, clock back %0d later, CORE_READY at read %0d, %0d wrong reads, %s",
                     r + 1, hold, restart, first_ready, wrong,
                     $sformatf("in_ready low %0d cycles", low_total)));
    end
    note(tally($sformatf("%s after the clock returned", what), failed, repeats));
  endtask

  // BIST_START, then a one-edge reset
  task automatic bist_sweep(int steps);
    longint release_pos;
    longint lead_ps;
    int failed;
    logic [31:0] word;
    failed = 0;
    power_up();
    for (int k = 0; k < steps; k++) begin
      command(CMD_BIST_START);
      edge_reset(sweep_phase(k, steps), release_pos, lead_ps);
      status_until(bit_of(ST_CORE_READY) | bit_of(ST_BIST_BUSY) | bit_of(ST_BIST_DONE),
                   bit_of(ST_CORE_READY) | bit_of(ST_BIST_DONE), 3500, "the end of the march");
      ready_low = 0;
      ready_watch = 1;
      repeat (100)
        @(negedge core_clk);
      @(negedge fab_clk);
      status_read(word);
      ready_watch = 0;
      if (ready_low > 0 || word[ST_BIST_BUSY] !== 1'b0 || word[ST_BIST_DONE] !== 1'b1) begin
        miss($sformatf("second march after the reset at phase %0d of %0d: in_ready low %0d cycles, STATUS %h", k,
                       steps, ready_low, word));
        failed++;
      end
      @(negedge fab_clk);
    end
    note(tally("second march after a one-edge reset right after BIST_START", failed, steps));
  endtask

  // CORE_READY after one-edge resets
  task automatic test_edge_ready();
    longint release_pos;
    longint lead_ps;
    longint seen_at;
    int late;
    int bounced;
    int refused;
    int first_ready;
    int latest;
    bit fell;
    bit accessed;
    bit error;
    string access;
    logic [31:0] word;
    latest = 0;
    late = 0;
    bounced = 0;
    refused = 0;
    power_up();

    // calibration mode for matrix writes
    ctrl_write(5'b00001);
    repeat (20)
      @(negedge core_clk);
    send_bin(0);
    @(negedge fab_clk);
    status_until(bit_of(ST_CAL_ACTIVE) | bit_of(ST_EMPTY), bit_of(ST_CAL_ACTIVE) | bit_of(ST_EMPTY), 40,
                 "CAL_ACTIVE after bin 0");

    ready_low = 0;
    ready_watch = 1;
    for (int k = 0; k < ROUNDS * PHASES; k++) begin
      edge_reset(sweep_phase(k % PHASES, PHASES), release_pos, lead_ps);
      first_ready = -1;
      fell = 0;
      accessed = 0;
      error = 0;
      while (fab_pos - release_pos < 20 || !accessed) begin
        if (first_ready >= 0 && !accessed) begin
          if (k % 2 == 0) begin
            access = "SEQ_CLEAR";
            bus_write(ADDR_CMD, CMD_SEQ_CLEAR, error);
          end else begin
            access = "matrix write";
            bus_write(matrix_address(k / 2 % 4, random_range(0, 63), random_range(0, 3), random_range(0, 3)),
                      random_next(), error);
          end
          accessed = 1;
          continue;
        end
        seen_at = fab_pos - release_pos + 1;
        status_read(word);
        if (word[ST_CORE_READY] === 1'b1) begin
          if (first_ready < 0)
            first_ready = int'(seen_at);
        end else if (first_ready >= 0)
          fell = 1;
        if (first_ready < 0 && seen_at >= 30)
          break;
      end
      if (first_ready > latest)
        latest = first_ready;
      if (first_ready < 0 || first_ready > READY_LIMIT) begin
        miss($sformatf("CORE_READY first read 1 at cycle %0d after the release", first_ready));
        late++;
      end
      if (fell) begin
        miss($sformatf("CORE_READY read 1, 0, 1 after the reset %s", reset_name(k % PHASES, lead_ps)));
        bounced++;
      end
      if (error) begin
        miss($sformatf("%s at the first CORE_READY answered ERROR after the reset %s", access,
                       reset_name(k % PHASES, lead_ps)));
        refused++;
      end
      repeat (random_range(2, 6))
        @(negedge fab_clk);
    end
    ready_watch = 0;
    if (ready_low > 0)
      miss($sformatf("in_ready low in %0d core cycles during the sweep", ready_low));
    note($sformatf("CORE_READY first read 1 at most %0d fabric cycles after a release", latest));
    note(tally($sformatf("CORE_READY later than %0d fabric cycles", READY_LIMIT), late, ROUNDS * PHASES));
    note(tally("CORE_READY read 1, 0, 1", bounced, ROUNDS * PHASES));
    note(tally("the access at the first CORE_READY answered ERROR", refused, ROUNDS * PHASES));
  endtask

  // CTRL write after one-edge resets
  task automatic test_edge_cal();
    longint release_pos;
    longint lead_ps;
    int restarted;
    int raised;
    int not_ready;
    logic [31:0] word;
    restarted = 0;
    raised = 0;
    not_ready = 0;
    power_up();
    status_read(word);
    if (word[ST_SEQ_ERR] !== 1'b0 || word[ST_OVERRUN] !== 1'b0 || word[ST_CAL_RESTART] !== 1'b0)
      miss($sformatf("bench: STATUS %h after power-up", word));

    ready_low = 0;
    ready_watch = 1;
    for (int k = 0; k < ROUNDS * PHASES; k++) begin
      edge_reset(sweep_phase(k % PHASES, PHASES), release_pos, lead_ps);
      irq_high = 0;
      irq_watch = 1;
      ctrl_write(5'b10001);
      while (fab_pos - release_pos < 12)
        @(negedge fab_clk);
      status_read(word);
      @(negedge fab_clk);
      irq_watch = 0;
      if (word[ST_CAL_RESTART] !== 1'b0) begin
        miss($sformatf("CAL_RESTART read 1 after the reset %s", reset_name(k % PHASES, lead_ps)));
        restarted++;
      end
      if (irq_high > 0) begin
        miss($sformatf("ahb_irq high in %0d fabric cycles after the reset %s", irq_high,
                       reset_name(k % PHASES, lead_ps)));
        raised++;
      end
      if (word[ST_CORE_READY] !== 1'b1) begin
        miss($sformatf("CORE_READY read 0 12 fabric cycles after the reset %s", reset_name(k % PHASES, lead_ps)));
        not_ready++;
      end
      repeat (random_range(2, 6))
        @(negedge fab_clk);
    end
    ready_watch = 0;
    if (ready_low > 0)
      miss($sformatf("in_ready low in %0d core cycles during the sweep", ready_low));
    note(tally("CAL_RESTART read 1", restarted, ROUNDS * PHASES));
    note(tally("ahb_irq high", raised, ROUNDS * PHASES));
    note(tally("CORE_READY low 12 fabric cycles after the release", not_ready, ROUNDS * PHASES));
  endtask

  // reset races at the host bridge
  int race_trials = RACE_TRIALS;
  int ready_low_least = 2;
  bit race_held = 0;
  longint race_release_pos = 0;

  // each of the 32 leads from 2 to 33 ps once in every 96 trials at each edge
  function automatic int race_lead(int trial);
    return 2 + (trial / 3 * 13) % 32;
  endfunction

  function automatic string reset_port(bit core);
    string name;
    if (core)
      name = "core_rst_n";
    else
      name = "fab_rst_n";
    return name;
  endfunction

  function automatic string race_name(int trial, bit core, int offset, int lead_ps);
    return $sformatf("trial %0d (%s %0d ps before edge a + %0d)", trial, reset_port(core), lead_ps, offset);
  endfunction

  // the next core rising edges are moved so that one falls at edge_ps
  task automatic core_edge_at(longint edge_ps);
    longint start_ps;
    @(posedge core_clk);
    start_ps = now_ps();
    core_stretch_ps = ((edge_ps - start_ps - core_ps) % core_ps + core_ps) % core_ps;
  endtask

  // the reset is asserted lead_ps before the fabric edge at edge_ps, held to
  // the RACE_HOLD-th edge after it and released just after that edge
  task automatic race_reset(int trial, bit core, int offset, longint edge_ps, int lead_ps);
    #((edge_ps - lead_ps - now_ps()) / 1000.0);
    if (core)
      core_rst_n = 0;
    else
      fab_rst_n = 0;
    note($sformatf("race trial %0d: %s asserted at %0d ps, %0d ps before edge a + %0d at %0d ps", trial,
                   reset_port(core), now_ps(), edge_ps - now_ps(), offset, edge_ps));
    if (edge_ps - now_ps() != lead_ps)
      miss($sformatf("bench: reset asserted %0d ps before the edge, expected %0d ps", edge_ps - now_ps(), lead_ps));
    @(posedge fab_clk);
    if (now_ps() != edge_ps)
      miss($sformatf("bench: fabric edge at %0d ps, expected %0d ps", now_ps(), edge_ps));
    repeat (RACE_HOLD)
      @(posedge fab_clk);
    race_release_pos = fab_pos;
    #(random_range(300, 1500) / 1000.0);
    if (core)
      core_rst_n = 1;
    else
      fab_rst_n = 1;
    race_held = 0;
  endtask

  // a read whose data phase is watched for the shape of an ERROR response
  task automatic watched_read(logic [15:0] addr, output bit error, output logic [31:0] rdata, output int cycles,
                              output int error_waits);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'(random_next());
    ahb_hprot = 4'(random_next());
    @(negedge fab_clk);
    ahb_hwdata = random_next();
    bus_park();
    cycles = 1;
    error_waits = 0;
    error = 1;
    rdata = '0;
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp !== 1'b0)
        error_waits++;
      if (cycles >= BUS_LIMIT) begin
        miss($sformatf("read %h not answered within %0d fabric cycles", addr, BUS_LIMIT));
        return;
      end
      @(negedge fab_clk);
      cycles++;
    end
    if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
      miss($sformatf("ahb_hresp is %b at the end of a data phase", ahb_hresp));
    error = ahb_hresp !== 1'b0;
    rdata = ahb_hrdata;
  endtask

  // a CMD write of 0 right after a GRID_STEP answered OKAY, with a fabric
  // reset at one of the first edges of the write
  task automatic fab_race_trial(int trial, int offset, int lead_ps, output bit acted, output bit late,
                                output bit bounced, output int first_ready);
    longint edge_ps;
    longint release_pos;
    int seen_at;
    bit error;
    logic [31:0] word;
    logic [31:0] bad_word;
    power_up();
    ctrl_write(5'b00001);
    repeat (20)
      @(negedge core_clk);
    send_bin(0);
    @(negedge fab_clk);
    status_until(bit_of(ST_CAL_ACTIVE) | bit_of(ST_EMPTY), bit_of(ST_CAL_ACTIVE) | bit_of(ST_EMPTY), 40,
                 "CAL_ACTIVE after bin 0");
    command(CMD_GRID_STEP);
    status_until(bit_of(ST_STEP_PENDING) | bit_of(ST_OVERRUN), bit_of(ST_STEP_PENDING), 10, "STEP_PENDING");

    edge_ps = fab_rise_ps + FAB_PS * (offset + 1);
    ready_low = 0;
    ready_cycles = 0;
    ready_fell = -1;
    ready_watch = 1;
    race_held = 1;

    // a core edge on the race edge too, so that the core half's synchronizer
    // of CTRL.CAL, whose input the fabric reset clears, races in every trial
    fork
      race_reset(trial, 0, offset, edge_ps, lead_ps);
      core_edge_at(edge_ps);
      bus_write(ADDR_CMD, 32'd0, error);
    join
    if (core_rise_ps < edge_ps || (core_rise_ps - edge_ps) % core_ps != 0)
      miss($sformatf("bench: core_clk rose at %0d ps, out of step with the fabric edge at %0d ps", core_rise_ps,
                     edge_ps));
    @(negedge fab_clk);
    release_pos = fab_pos;

    // back-to-back STATUS reads
    acted = 0;
    bounced = 0;
    first_ready = -1;
    bad_word = '0;
    for (int n = 0; n < RACE_READS; n++) begin
      seen_at = int'(fab_pos - release_pos + 1);
      status_read(word);
      if (word[ST_CORE_READY] === 1'b1) begin
        if (first_ready < 0)
          first_ready = seen_at;
        if (word[ST_OVERRUN] !== 1'b0 || word[ST_STEP_PENDING] !== 1'b1 || word[ST_CAL_ACTIVE] !== 1'b1) begin
          if (!acted)
            bad_word = word;
          acted = 1;
        end
      end else if (first_ready >= 0)
        bounced = 1;
    end
    repeat (10)
      @(negedge core_clk);
    ready_watch = 0;

    late = first_ready < 0 || first_ready > READY_LIMIT;
    if (acted)
      miss($sformatf("STATUS %h after %s: OVERRUN set, or STEP_PENDING or CAL_ACTIVE clear", bad_word,
                     race_name(trial, 0, offset, lead_ps)));
    if (late)
      miss($sformatf("CORE_READY first read 1 at cycle %0d after the release of %s", first_ready,
                     race_name(trial, 0, offset, lead_ps)));
    if (bounced)
      miss($sformatf("CORE_READY read 1, 0, 1 after %s", race_name(trial, 0, offset, lead_ps)));
    if (first_ready > 0 && first_ready <= ready_low_least)
      miss($sformatf("CORE_READY read 1 at cycle %0d after the release of %s, before %0d fabric cycles", first_ready,
                     race_name(trial, 0, offset, lead_ps), ready_low_least));
    if (ready_low > 0)
      miss($sformatf("in_ready low in %0d core cycles after %s", ready_low, race_name(trial, 0, offset, lead_ps)));
    if (acted)
      note($sformatf("race trial %0d: CORE_READY at cycle %0d, STATUS %h, acted again", trial, first_ready, bad_word));
    else
      note($sformatf("race trial %0d: CORE_READY at cycle %0d, STATUS %h", trial, first_ready, word));
  endtask

  task automatic test_fab_race();
    int acted_at[3];
    int trials_at[3];
    int late;
    int bounced;
    int offset;
    int first_ready;
    int soonest;
    int latest;
    bit acted;
    bit was_late;
    bit was_bounced;
    acted_at = '{default: 0};
    trials_at = '{default: 0};
    late = 0;
    bounced = 0;
    soonest = RACE_READS;
    latest = 0;
    for (int t = 0; t < race_trials; t++) begin
      offset = 1 + t % 3;
      fab_race_trial(t, offset, race_lead(t), acted, was_late, was_bounced, first_ready);
      trials_at[offset - 1]++;
      acted_at[offset - 1] += acted;
      late += was_late;
      bounced += was_bounced;
      if (first_ready > 0 && first_ready < soonest)
        soonest = first_ready;
      if (first_ready > latest)
        latest = first_ready;
    end
    for (int k = 0; k < 3; k++)
      note($sformatf("GRID_STEP acted again after a fabric reset at edge a + %0d in %0d of %0d trials", k + 1,
                     acted_at[k], trials_at[k]));
    note($sformatf("CORE_READY later than %0d fabric cycles after the release in %0d of %0d trials", READY_LIMIT, late,
                   race_trials));
    note($sformatf("CORE_READY read 1, 0, 1 in %0d of %0d trials", bounced, race_trials));
    note($sformatf("CORE_READY first read 1 %0d to %0d fabric cycles after a release", soonest, latest));
  endtask

  function automatic string answer_name(bit error, bit long_error);
    string name;
    if (!error)
      name = "OKAY";
    else if (long_error)
      name = "long ERROR";
    else
      name = "ERROR";
    return name;
  endfunction

  // a dump read that is still unanswered when the core reset is asserted
  // just before a fabric edge, with 0x1 left on the read data bus by a CTRL
  // read. Odd trials follow every STATUS read that shows CORE_READY low with
  // a dump read, which must get ERROR when the next STATUS read shows it low
  // too. These trials do not time the rise of CORE_READY.
  task automatic core_race_trial(int trial, int offset, int lead_ps, output bit okay, output bit stale,
                                 output bit long_error, output bit lost, output bit late, output int judged,
                                 output int refused_not);
    longint edge_ps;
    longint edge_pos;
    longint address_pos;
    int seen_at;
    int first_ready;
    int cycles;
    int error_waits;
    int access_waits;
    bit error;
    bit access_error;
    bit access_made;
    bit probe;
    bit bounced;
    bit stayed;
    logic [31:0] rdata;
    logic [31:0] word;
    string name;
    name = race_name(trial, 1, offset, lead_ps);
    probe = trial % 2 == 1;
    core_stretch_ps = random_range(0, int'(core_ps) - 1);
    repeat (4)
      @(negedge fab_clk);
    ctrl_write(5'b00001);
    transfer(0, ADDR_CTRL, '0, error, word, cycles);
    if (error || word !== 32'h1)
      miss($sformatf("bench: CTRL read %h before %s", word, name));

    edge_ps = fab_rise_ps + FAB_PS * (offset + 1);
    edge_pos = fab_pos + 1 + offset;
    race_held = 1;
    fork
      race_reset(trial, 1, offset, edge_ps, lead_ps);
    join_none
    watched_read(16'h8000, error, rdata, cycles, error_waits);
    okay = !error;
    stale = okay && rdata === 32'h1;
    long_error = error && error_waits != 1;
    if (okay)
      miss($sformatf("dump read answered OKAY with %h after %0d cycles in %s", rdata, cycles, name));
    if (long_error)
      miss($sformatf("dump read answered ERROR with %0d cycles of ahb_hresp high and ahb_hreadyout low in %s",
                     error_waits, name));

    // STATUS reads to 16 fabric cycles after the release
    first_ready = -1;
    bounced = 0;
    stayed = 0;
    lost = 0;
    seen_at = 0;
    judged = 0;
    refused_not = 0;
    access_made = 0;
    access_error = 0;
    access_waits = 0;
    while (race_held || seen_at < 16) begin
      address_pos = fab_pos + 1;
      seen_at = race_held ? 0 : int'(address_pos - race_release_pos);
      status_read(word);
      if (race_held || address_pos <= race_release_pos) begin
        if (address_pos >= edge_pos + 3 && word[ST_CORE_READY] !== 1'b0)
          stayed = 1;
      end else if (word[ST_CORE_READY] === 1'b1) begin
        if (first_ready < 0)
          first_ready = seen_at;
        if (word[ST_CAL_RESTART] !== 1'b1)
          lost = 1;
      end else if (first_ready >= 0)
        bounced = 1;
      if (word[ST_CORE_READY] === 1'b0 && access_made) begin
        judged++;
        if (!access_error || access_waits != 1) begin
          refused_not++;
          miss($sformatf("dump read with CORE_READY low answered %s with %0d cycles of ahb_hresp high and %s in %s",
                         answer_name(access_error, 0), access_waits, "ahb_hreadyout low", name));
        end
      end
      access_made = 0;
      if (probe && word[ST_CORE_READY] === 1'b0 && first_ready < 0) begin
        watched_read(16'h8000, access_error, rdata, cycles, access_waits);
        access_made = 1;
      end
    end
    late = first_ready < 0 || (!probe && first_ready > READY_LIMIT);
    if (lost)
      miss($sformatf("CAL_RESTART read 0 after %s", name));
    if (stayed)
      miss($sformatf("CORE_READY still read 1 three fabric cycles into %s", name));
    if (late)
      miss($sformatf("CORE_READY first read 1 at cycle %0d after the release in %s", first_ready, name));
    if (bounced)
      miss($sformatf("CORE_READY read 1, 0, 1 after %s", name));

    bus_write(ADDR_CLEAR, 32'h0000_0400, error);
    status_read(word);
    if (error || word[ST_CAL_RESTART] !== 1'b0)
      miss($sformatf("bench: CAL_RESTART not cleared after %s", name));
    note($sformatf("race trial %0d: dump read %s, CORE_READY at cycle %0d, CAL_RESTART %b, %0d reads under reset",
                   trial, answer_name(!okay, long_error), first_ready, !lost, judged));
  endtask

  task automatic test_core_race();
    int okay_at[3];
    int trials_at[3];
    int stale;
    int long_errors;
    int lost;
    int late;
    int judged;
    int refused_not;
    int offset;
    bit was_okay;
    bit was_stale;
    bit was_long;
    bit was_lost;
    bit was_late;
    int trial_judged;
    int trial_refused_not;
    okay_at = '{default: 0};
    trials_at = '{default: 0};
    stale = 0;
    long_errors = 0;
    lost = 0;
    late = 0;
    judged = 0;
    refused_not = 0;
    power_up();
    for (int t = 0; t < race_trials; t++) begin
      offset = 2 + t % 3;
      core_race_trial(t, offset, race_lead(t), was_okay, was_stale, was_long, was_lost, was_late, trial_judged,
                      trial_refused_not);
      trials_at[offset - 2]++;
      okay_at[offset - 2] += was_okay;
      stale += was_stale;
      long_errors += was_long;
      lost += was_lost;
      late += was_late;
      judged += trial_judged;
      refused_not += trial_refused_not;
    end
    for (int k = 0; k < 3; k++)
      note($sformatf("dump read answered OKAY after a core reset at edge a + %0d in %0d of %0d trials", k + 2,
                     okay_at[k], trials_at[k]));
    note($sformatf("OKAY with 0x00000001 in %0d of %0d trials", stale, race_trials));
    note($sformatf("ERROR without exactly one cycle of ahb_hresp high and ahb_hreadyout low in %0d of %0d trials",
                   long_errors, race_trials));
    note($sformatf("CAL_RESTART read 0 in %0d of %0d trials", lost, race_trials));
    note($sformatf("CORE_READY late in %0d of %0d trials", late, race_trials));
    note($sformatf("dump reads with CORE_READY low not answered ERROR: %0d of %0d", refused_not, judged));
  endtask

  task automatic run(string name);
    case (name)
      "bist_stop": begin
        stop_case(STOP_REPEATS, CMD_BIST_START, bit_of(ST_BIST_BUSY) | bit_of(ST_BIST_DONE), bit_of(ST_BIST_DONE),
                  "BIST_BUSY set or BIST_DONE clear");
        bist_sweep(BIST_PHASES);
      end
      "seq_stop":
        stop_case(STOP_REPEATS, CMD_SEQ_CLEAR, bit_of(ST_SEQ_ERR), bit_of(ST_SEQ_ERR), "SEQ_ERR clear");
      "step_stop":
        stop_case(STOP_REPEATS, CMD_GRID_STEP, bit_of(ST_OVERRUN) | bit_of(ST_STEP_PENDING),
                  bit_of(ST_STEP_PENDING), "OVERRUN set or STEP_PENDING clear");
      "edge_ready": test_edge_ready();
      "edge_cal": test_edge_cal();
      "fab_race": test_fab_race();
      "core_race": test_core_race();
      default: miss($sformatf("unknown run %s", name));
    endcase
  endtask

  function automatic realtime watchdog_ns(string name);
    case (name)
      "bist_stop": return 2.0e6;
      "fab_race", "core_race": return 1.0e5 + 1.0e4 * race_trials;
      default: return 5.0e5;
    endcase
  endfunction

  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("trials=%d", race_trials))
      ;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD134_2543_DE82_EF95);
    void'(random_next());
    note($sformatf("run %s, seed %0d", test_name, seed));
    fork
      begin
        #(watchdog_ns(test_name));
        $display("BENCH FAIL");
        $error("watchdog: run %s did not finish", test_name);
        $finish;
      end
    join_none
    #1;

    // pulse the core reset once before the first power-up: from a random
    // start the core reset synchronizer's output can begin low, and then
    // registers behind a stopped clock gate see no reset edge in simulation
    core_rst_n = 0;
    fab_rst_n = 0;
    repeat (4)
      @(negedge core_clk);
    core_rst_n = 1;
    repeat (4)
      @(negedge core_clk);

    run(test_name);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", error_count);
    end
    $finish;
  end

endmodule
