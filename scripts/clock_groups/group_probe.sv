`ifndef GROUP_BENCH
`define GROUP_BENCH brachium_tb
`endif

module group_partition #(
    parameter int NUMBER = 0
) (
    input wire        core_clk,
    input wire        core_rst_n,
    input wire        test_mode,
    input wire        bin_valid,
    input wire [1:0]  bin_mode,
    input wire        hst_valid,
    input wire        hst_write,
    input wire        bist_en,
    input wire        bist_valid,
    input wire        bist_write,
    input wire        bist_clear,
    input wire [17:0] gated
);

  localparam int GROUPS = 17;
  localparam int DEPTH = 16;
  localparam int SHOWN = 10;

  localparam int HOLD = 0;
  localparam int OPERAND = 1;
  localparam int MULTIPLY = 4;
  localparam int SUM = 7;
  localparam int MATRIX = 10;
  localparam int COV0 = 11;
  localparam int COV1 = 12;
  localparam int PIPELINE = 13;
  localparam int OUTPUT = 14;
  localparam int HOST = 15;
  localparam int BIST = 16;

  localparam int FROM_BIN = 0;
  localparam int FROM_HOST = 1;
  localparam int FROM_BIST_EN = 2;
  localparam int FROM_BIST_CLEAR = 3;
  localparam int FROM_BIST_VALID = 4;

  string partition = $sformatf("corr%0d", NUMBER);

  function automatic string group_name(int group);
    case (group)
      HOLD: return "hold";
      OPERAND, OPERAND + 1, OPERAND + 2: return $sformatf("operand%0d", group - OPERAND);
      MULTIPLY, MULTIPLY + 1, MULTIPLY + 2: return $sformatf("multiply%0d", group - MULTIPLY);
      SUM, SUM + 1, SUM + 2: return $sformatf("sum%0d", group - SUM);
      MATRIX: return "matrix";
      COV0: return "cov0";
      COV1: return "cov1";
      PIPELINE: return "pipeline";
      OUTPUT: return "output";
      HOST: return "host";
      BIST: return "bist";
      default: return "none";
    endcase
  endfunction

  // one edge more or less at the end of a group's windows
  int stretch[GROUPS];
  int unknown_names;

  initial begin
    string name;
    bit found;
    if ($value$plusargs("group_widen=%s", name)) begin
      found = 0;
      for (int group = 0; group < GROUPS; group++)
        if (group_name(group) == name) begin
          stretch[group] += 1;
          found = 1;
        end
      if (!found) unknown_names++;
    end
    if ($value$plusargs("group_narrow=%s", name)) begin
      found = 0;
      for (int group = 0; group < GROUPS; group++)
        if (group_name(group) == name) begin
          stretch[group] -= 1;
          found = 1;
        end
      if (!found) unknown_names++;
    end
  end

  // stated windows as edge offsets from the sampling edge; kind is the bin
  // mode, or 1 for a write from the host or the BIST port
  function automatic bit span(int group, int source, int kind, output int first, output int last);
    int lane;
    bit has;
    has = 0;
    first = 0;
    last = -1;
    case (source)
      FROM_BIN: begin
        if (group == HOLD) begin
          first = 1;
          last = 1;
          has = 1;
        end else if (group >= OPERAND && group < SUM + 3) begin
          lane = (group - OPERAND) % 3;
          first = 2 + (group - OPERAND) / 3;
          if (kind == 0) begin
            last = first + 5;
            has = 1;
          end else if (lane < 2) begin
            last = first + 7;
            has = 1;
          end
        end else if (group == MATRIX) begin
          if (kind == 0) begin
            first = 2;
            last = 7;
            has = 1;
          end
        end else if (group == COV0 || group == COV1) begin
          if (kind == 1 || kind == 3) begin
            first = 4;
            last = 11;
            has = 1;
          end
        end else if (group == PIPELINE) begin
          if (kind != 0) begin
            first = 3;
            last = 13;
            has = 1;
          end
        end else if (group == OUTPUT) begin
          first = 13;
          last = 14;
          has = 1;
        end
      end
      FROM_HOST: begin
        if ((group == MATRIX) && kind == 0) begin
          first = 2;
          last = 2;
          has = 1;
        end else if (group == HOST) begin
          first = 1;
          last = kind == 0 ? 4 : 1;
          has = 1;
        end
      end
      FROM_BIST_VALID: begin
        if ((group == MATRIX || group == COV0 || group == COV1) && kind == 0) begin
          first = 3;
          last = 3;
          has = 1;
        end else if (group == BIST) begin
          first = 1;
          last = kind == 0 ? 4 : 2;
          has = 1;
        end
      end
      FROM_BIST_EN: begin
        if (group == BIST) begin
          first = 1;
          last = 2;
          has = 1;
        end
      end
      FROM_BIST_CLEAR: begin
        if (group == BIST) begin
          first = 1;
          last = 1;
          has = 1;
        end
      end
      default: has = 0;
    endcase
    if (has) last += stretch[group];
    return has && last >= first;
  endfunction

  // port samples, index 0 at the latest edge
  bit       bin_history[DEPTH];
  bit [1:0] mode_history[DEPTH];
  bit       host_history[DEPTH];
  bit       host_write_history[DEPTH];
  bit       bist_en_history[DEPTH];
  bit       bist_clear_history[DEPTH];
  bit       bist_valid_history[DEPTH];
  bit       bist_write_history[DEPTH];
  bit       reset_history[DEPTH];
  bit       test_now;
  int       bin_edges[DEPTH][GROUPS];

  // tallies
  int edges;
  int test_edges;
  int bin_counts[4];
  int expected[GROUPS];
  int seen[GROUPS];
  int outside[GROUPS];
  int missed[GROUPS];
  int window_edges[GROUPS];
  int window_seen[GROUPS];
  int test_seen[GROUPS];
  int stray[GROUPS];
  int bins_checked[GROUPS][4];
  int bins_right[GROUPS][4];
  int failures;
  int shown;
  int cut_bins;

  realtime edge_time;
  bit      pending;
  int      gate_edges[GROUPS];
  realtime gate_time[GROUPS];

  function automatic void mismatch(int group, realtime at, string kind);
    failures++;
    if (shown < SHOWN)
      $display("GROUP MISMATCH %s %s at %0.3f ns edge %0d %s", partition, group_name(group), at, edges, kind);
    else if (shown == SHOWN)
      $display("GROUP MISMATCH %s further mismatches not shown", partition);
    shown++;
  endfunction

  always @(posedge core_clk) begin
    if (core_clk === 1'b1) begin
      for (int age = DEPTH - 1; age > 0; age--) begin
        bin_history[age] = bin_history[age - 1];
        mode_history[age] = mode_history[age - 1];
        host_history[age] = host_history[age - 1];
        host_write_history[age] = host_write_history[age - 1];
        bist_en_history[age] = bist_en_history[age - 1];
        bist_clear_history[age] = bist_clear_history[age - 1];
        bist_valid_history[age] = bist_valid_history[age - 1];
        bist_write_history[age] = bist_write_history[age - 1];
        reset_history[age] = reset_history[age - 1];
        bin_edges[age] = bin_edges[age - 1];
      end
      bin_history[0] = bin_valid === 1'b1;
      mode_history[0] = bin_mode;
      host_history[0] = hst_valid === 1'b1;
      host_write_history[0] = hst_write === 1'b1;
      bist_en_history[0] = bist_en === 1'b1;
      bist_clear_history[0] = bist_clear === 1'b1;
      bist_valid_history[0] = bist_valid === 1'b1;
      bist_write_history[0] = bist_write === 1'b1;
      reset_history[0] = core_rst_n !== 1'b1;
      test_now = test_mode === 1'b1;

      // a core reset ends every window under way, since it clears the
      // sequencer, the word tags and the valid flags behind them
      if (reset_history[0]) begin
        for (int age = 0; age < DEPTH; age++) begin
          if (bin_history[age]) cut_bins++;
          bin_history[age] = 0;
          host_history[age] = 0;
          bist_en_history[age] = 0;
          bist_clear_history[age] = 0;
          bist_valid_history[age] = 0;
        end
      end
      for (int group = 0; group < GROUPS; group++) bin_edges[0][group] = 0;
      if (bin_history[0]) bin_counts[mode_history[0]]++;
      edges++;
      edge_time = $realtime;
      pending = 1;
    end
  end

  // a gated edge can land before or after the probe's own view of the
  // partition edge in the same time step, so each is stamped and judged at
  // the falling edge
  for (genvar group = 0; group < GROUPS; group++) begin : g_gate
    always @(posedge gated[group]) begin
      if (gated[group] === 1'b1) begin
        gate_edges[group]++;
        gate_time[group] = $realtime;
      end
    end
  end

  function automatic bit in_window(int group, int source, int kind, int age);
    int first;
    int last;
    return span(group, source, kind, first, last) && age >= first && age <= last;
  endfunction

  function automatic bit predicted(int group);
    for (int age = 1; age < DEPTH; age++) begin
      if (bin_history[age] && in_window(group, FROM_BIN, mode_history[age], age)) return 1;
      if (host_history[age] && in_window(group, FROM_HOST, host_write_history[age], age)) return 1;
      if (bist_en_history[age] && in_window(group, FROM_BIST_EN, 0, age)) return 1;
      if (bist_clear_history[age] && in_window(group, FROM_BIST_CLEAR, 0, age)) return 1;
      if (bist_valid_history[age] && in_window(group, FROM_BIST_VALID, bist_write_history[age], age)) return 1;
    end
    return 0;
  endfunction

  function automatic void judge();
    bit open;
    bit want;
    bit window;
    bit in_reset;
    int first;
    int last;
    pending = 0;
    in_reset = reset_history[0] || reset_history[1];
    if (test_now) test_edges++;
    for (int group = 0; group < GROUPS; group++) begin
      open = gate_edges[group] == 1 && gate_time[group] == edge_time;
      if (gate_edges[group] > 1 || (gate_edges[group] == 1 && !open)) begin
        stray[group]++;
        mismatch(group, gate_time[group], "stray");
      end
      gate_edges[group] = 0;

      if (test_now) begin
        if (open) test_seen[group]++;
        else mismatch(group, edge_time, "missed in test mode");
      end else begin
        window = predicted(group);
        want = window || in_reset;
        if (want) expected[group]++;
        if (open) seen[group]++;
        if (window && !in_reset) begin
          window_edges[group]++;
          if (open) window_seen[group]++;
        end
        if (open && !want) begin
          outside[group]++;
          mismatch(group, edge_time, "open outside");
        end
        if (want && !open) begin
          missed[group]++;
          mismatch(group, edge_time, "missed");
        end
      end

      // each bin's own window, counted until its last edge
      for (int age = 1; age < DEPTH; age++) begin
        if (bin_history[age] && span(group, FROM_BIN, mode_history[age], first, last)
            && age >= first && age <= last) begin
          bin_edges[age][group] += open;
          if (age == last) begin
            bins_checked[group][mode_history[age]]++;
            if (bin_edges[age][group] == last - first + 1) bins_right[group][mode_history[age]]++;
            else mismatch(group, edge_time, $sformatf("bin of mode %0d from edge %0d has %0d edges, not %0d",
                                                      mode_history[age], edges - age, bin_edges[age][group],
                                                      last - first + 1));
          end
        end
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (pending) judge();
  end

  // bins whose windows the run ended inside
  function automatic int unfinished();
    int first;
    int last;
    int count;
    count = 0;
    for (int age = 0; age < DEPTH; age++) begin
      if (!bin_history[age]) continue;
      for (int group = 0; group < GROUPS; group++)
        if (span(group, FROM_BIN, mode_history[age], first, last) && age < last) begin
          count++;
          break;
        end
    end
    return count;
  endfunction

  function automatic int report();
    string counts;
    int first;
    int last;
    if (pending) judge();
    if (unknown_names > 0) begin
      $display("GROUP MISMATCH %s unknown group name in +group_widen or +group_narrow", partition);
      failures += unknown_names;
    end
    for (int group = 0; group < GROUPS; group++) begin
      counts = "";
      for (int mode = 0; mode < 4; mode++) begin
        if (span(group, FROM_BIN, mode, first, last))
          counts = {counts, $sformatf(" %0d:%0d=%0d/%0d", mode, last - first + 1, bins_right[group][mode],
                                      bins_checked[group][mode])};
        else
          counts = {counts, $sformatf(" %0d:-", mode)};
      end
      $display("GROUP %s %s bins %0d %0d %0d %0d edges %0d expected %0d seen %0d outside %0d missed %0d stray %0d window %0d/%0d test %0d/%0d counts%s",
               partition, group_name(group), bin_counts[0], bin_counts[1], bin_counts[2], bin_counts[3], edges - test_edges,
               expected[group], seen[group], outside[group], missed[group], stray[group], window_seen[group],
               window_edges[group], test_seen[group], test_edges, counts);
    end
    $display("GROUP %s unfinished bins %0d", partition, unfinished());
    $display("GROUP %s bins ended by a core reset %0d", partition, cut_bins);
    return failures;
  endfunction

endmodule

`define GROUP_PARTITION(INDEX, PATH) \
  group_partition #(.NUMBER(INDEX)) u_corr``INDEX ( \
      .core_clk  (PATH.core_clk), \
      .core_rst_n(PATH.core_rst_n), \
      .test_mode (PATH.test_mode), \
      .bin_valid (PATH.bin_valid), \
      .bin_mode  (PATH.bin_mode), \
      .hst_valid (PATH.hst_valid), \
      .hst_write (PATH.hst_write), \
      .bist_en   (PATH.bist_en), \
      .bist_valid(PATH.bist_valid), \
      .bist_write(PATH.bist_write), \
      .bist_clear(PATH.bist_clear), \
      .gated     ({PATH.u_bist_local.u_command_gate.gated_clk, \
                   PATH.u_coef_store.u_host_gate.gated_clk, \
                   PATH.u_acc_out.u_output_gate.gated_clk, \
                   PATH.u_cov_acc.u_pipeline_gate.gated_clk, \
                   PATH.u_cov_acc.u_cov1_capture_gate.gated_clk, \
                   PATH.u_cov_acc.u_cov0_capture_gate.gated_clk, \
                   PATH.u_coef_store.u_capture_gate.gated_clk, \
                   PATH.g_lane[2].u_cmac_lane.u_sum_gate.gated_clk, \
                   PATH.g_lane[1].u_cmac_lane.u_sum_gate.gated_clk, \
                   PATH.g_lane[0].u_cmac_lane.u_sum_gate.gated_clk, \
                   PATH.g_lane[2].u_cmac_lane.u_multiply_gate.gated_clk, \
                   PATH.g_lane[1].u_cmac_lane.u_multiply_gate.gated_clk, \
                   PATH.g_lane[0].u_cmac_lane.u_multiply_gate.gated_clk, \
                   PATH.u_bin_capture.g_operand[2].u_operand_gate.gated_clk, \
                   PATH.u_bin_capture.g_operand[1].u_operand_gate.gated_clk, \
                   PATH.u_bin_capture.g_operand[0].u_operand_gate.gated_clk, \
                   PATH.u_bin_capture.u_hold_gate.gated_clk}) \
  );

module group_probe;

  `GROUP_PARTITION(0, `GROUP_BENCH.dut.u_corr0)
  `GROUP_PARTITION(1, `GROUP_BENCH.dut.u_corr1)
  `GROUP_PARTITION(2, `GROUP_BENCH.dut.u_corr2)
  `GROUP_PARTITION(3, `GROUP_BENCH.dut.u_corr3)

  final begin
    int failures;
    failures = u_corr0.report() + u_corr1.report() + u_corr2.report() + u_corr3.report();
    if (failures == 0) $display("GROUPS PASS");
    else $display("GROUPS FAIL %0d", failures);
  end

endmodule
