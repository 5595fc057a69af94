`define CORR brachium_tb.dut.u_corr0

module group_activity;
  localparam int GROUPS = 18;

  // register values by candidate clock group, in the order of power_split.py
  wire [1023:0] value [GROUPS];

  assign value[0] = {`CORR.u_bin_capture.hold_sample, `CORR.u_bin_capture.hold_index, `CORR.u_bin_capture.hold_mode};
  assign value[1] = {`CORR.u_bin_capture.g_operand[0].sample_register, `CORR.u_bin_capture.g_operand[0].operand_register};
  assign value[2] = {`CORR.u_bin_capture.g_operand[1].sample_register, `CORR.u_bin_capture.g_operand[1].operand_register};
  assign value[3] = {`CORR.u_bin_capture.g_operand[2].sample_register, `CORR.u_bin_capture.g_operand[2].operand_register};
  assign value[4] = {`CORR.g_lane[0].u_cmac_lane.real_real, `CORR.g_lane[0].u_cmac_lane.imag_imag,
                     `CORR.g_lane[0].u_cmac_lane.real_imag, `CORR.g_lane[0].u_cmac_lane.imag_real};
  assign value[5] = {`CORR.g_lane[1].u_cmac_lane.real_real, `CORR.g_lane[1].u_cmac_lane.imag_imag,
                     `CORR.g_lane[1].u_cmac_lane.real_imag, `CORR.g_lane[1].u_cmac_lane.imag_real};
  assign value[6] = {`CORR.g_lane[2].u_cmac_lane.real_real, `CORR.g_lane[2].u_cmac_lane.imag_imag,
                     `CORR.g_lane[2].u_cmac_lane.real_imag, `CORR.g_lane[2].u_cmac_lane.imag_real};
  assign value[7] = {`CORR.g_lane[0].u_cmac_lane.product_real, `CORR.g_lane[0].u_cmac_lane.product_imag};
  assign value[8] = {`CORR.g_lane[1].u_cmac_lane.product_real, `CORR.g_lane[1].u_cmac_lane.product_imag};
  assign value[9] = {`CORR.g_lane[2].u_cmac_lane.product_real, `CORR.g_lane[2].u_cmac_lane.product_imag};
  assign value[10] = `CORR.u_coef_store.capture[63:0];
  assign value[11] = `CORR.u_coef_store.capture[95:64];
  assign value[12] = {`CORR.u_cov_acc.cov0_capture, `CORR.u_cov_acc.cov1_capture};
  assign value[13] = {`CORR.u_cov_acc.stage4_active, `CORR.u_cov_acc.stage5_active, `CORR.u_cov_acc.stage4_mode,
                      `CORR.u_cov_acc.stage5_mode, `CORR.u_cov_acc.stage4_addr, `CORR.u_cov_acc.stage5_addr,
                      `CORR.u_cov_acc.write_valid, `CORR.u_cov_acc.write_addr, `CORR.u_cov_acc.cov0_sum,
                      `CORR.u_cov_acc.cov1_sum, `CORR.u_cov_acc.dump_valid, `CORR.u_cov_acc.dump_addr,
                      `CORR.u_cov_acc.dump_data};
  assign value[14] = {`CORR.u_acc_out.out_valid, `CORR.u_acc_out.out_bin, `CORR.u_acc_out.out_data};
  assign value[15] = {`CORR.u_coef_store.read_issued, `CORR.u_coef_store.read_captured,
                      `CORR.u_coef_store.read_issued_lane, `CORR.u_coef_store.read_captured_lane,
                      `CORR.u_coef_store.hst_rvalid, `CORR.u_coef_store.hst_rdata};
  assign value[16] = {`CORR.u_bist_local.stage_en, `CORR.u_bist_local.matrix_bist_men,
                      `CORR.u_bist_local.stage_write, `CORR.u_bist_local.stage_read, `CORR.u_bist_local.stage_data,
                      `CORR.u_bist_local.stage_addr, `CORR.u_bist_local.check_access,
                      `CORR.u_bist_local.check_compare, `CORR.u_bist_local.expected_access,
                      `CORR.u_bist_local.expected_compare, `CORR.u_bist_local.bist_fail};

  // ungated: every other register of the partition
  assign value[17] = {`CORR.u_acc_out.g_three.g_part[0].g_output[0].acc,
                      `CORR.u_acc_out.g_three.g_part[0].g_output[1].acc,
                      `CORR.u_acc_out.g_three.g_part[0].g_output[2].acc,
                      `CORR.u_acc_out.g_three.g_part[0].g_output[3].acc,
                      `CORR.u_acc_out.g_three.g_part[1].g_output[0].acc,
                      `CORR.u_acc_out.g_three.g_part[1].g_output[1].acc,
                      `CORR.u_acc_out.g_three.g_part[1].g_output[2].acc,
                      `CORR.u_acc_out.g_three.g_part[1].g_output[3].acc,
                      `CORR.u_acc_out.result_bin, `CORR.u_acc_out.stage4_valid, `CORR.u_acc_out.stage5_valid,
                      `CORR.u_acc_out.stage6_valid, `CORR.u_acc_out.stage4_calibrate,
                      `CORR.u_acc_out.stage5_calibrate, `CORR.u_acc_out.stage4_step, `CORR.u_acc_out.stage5_step,
                      `CORR.u_acc_out.stage6_step,
                      `CORR.u_bin_capture.busy, `CORR.u_bin_capture.step, `CORR.u_bin_capture.port_valid,
                      `CORR.u_bin_capture.port_index, `CORR.u_bin_capture.port_mode, `CORR.u_bin_capture.port_sample,
                      `CORR.u_bin_capture.stage2_valid, `CORR.u_bin_capture.stage2_mode,
                      `CORR.u_bin_capture.stage2_slot, `CORR.u_bin_capture.stage2_step,
                      `CORR.u_bin_capture.stage3_valid, `CORR.u_bin_capture.stage3_mode,
                      `CORR.u_bin_capture.stage3_slot, `CORR.u_bin_capture.stage3_step,
                      `CORR.u_bist_local.port_en, `CORR.u_bist_local.port_valid, `CORR.u_bist_local.port_write,
                      `CORR.u_bist_local.port_addr, `CORR.u_bist_local.port_data, `CORR.u_bist_local.port_clear,
                      `CORR.u_coef_store.host_valid, `CORR.u_coef_store.host_write, `CORR.u_coef_store.host_addr,
                      `CORR.u_coef_store.host_wdata};

  // one line per partition clock edge: the time of the edge before and
  // the groups that it changed, so that any window can be counted later
  int file;
  bit started;
  realtime previous_edge;
  logic [1023:0] previous [GROUPS];
  logic [GROUPS-1:0] changed;
  string path;

  initial begin
    if (!$value$plusargs("activity_file=%s", path))
      path = "activity.txt";
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "cannot write %s", path);
    $fdisplay(file, "groups %0d", GROUPS);
  end

  // the values read at an edge are those from before it, because the
  // registers take their new values later in the same time step
  always @(posedge `CORR.core_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      changed[group] = value[group] !== previous[group];
      previous[group] = value[group];
    end
    if (started)
      $fdisplay(file, "%0.3f %h", previous_edge, changed);
    started = 1;
    previous_edge = $realtime;
  end

  final begin
    $fdisplay(file, "end %0.3f", $realtime);
    $fclose(file);
  end
endmodule
