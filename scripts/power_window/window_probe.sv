module window_probe;
  realtime march_from;
  realtime dump_from;
  bit in_march;
  bit in_dump;
  int marches;
  int dumps;
  int dump_cycles;
  int dump_bins;

  // march: bist_en high
  always @(posedge brachium_tb.dut.u_mbist_ctrl.clk) begin
    if (brachium_tb.dut.u_mbist_ctrl.bist_en !== in_march) begin
      in_march = !in_march;
      if (in_march)
        march_from = $realtime;
      else
        $display("WINDOW march %0d from %0.1f to %0.1f", ++marches, march_from, $realtime);
    end
  end

  // The MBIST controller's clock stops between runs, so the dump pass is
  // sampled on the sequencer's. Bins taken at the input show how fully it runs.
  always @(posedge brachium_tb.dut.u_cal_seq.clk) begin
    if (in_dump) begin
      dump_cycles++;
      dump_bins += brachium_tb.dut.in_valid && brachium_tb.dut.in_ready;
    end
    if (brachium_tb.dut.u_cal_seq.dump_busy !== in_dump) begin
      in_dump = !in_dump;
      if (in_dump) begin
        dump_from = $realtime;
        dump_cycles = 0;
        dump_bins = 0;
      end else begin
        $display("WINDOW dump %0d from %0.1f to %0.1f, %0d bins in %0d cycles", ++dumps, dump_from, $realtime,
                 dump_bins, dump_cycles);
      end
    end
  end
endmodule
