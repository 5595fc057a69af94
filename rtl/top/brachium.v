module brachium (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         in_valid,
  output wire         in_ready,
  input  wire [103:0] in_data,
  output wire         res_valid,
  output wire [7:0]   res_bin,
  output wire [127:0] res_data,
  input  wire         fab_clk,
  input  wire         fab_rst_n,
  input  wire         ahb_hsel,
  input  wire [15:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [2:0]   ahb_hburst,
  input  wire [3:0]   ahb_hprot,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire         ahb_irq,
  input  wire         scan_clk,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // the top's own chains are stitched after placement
  assign scan_out[15:12] = 4'd0;

  // clocks and resets
  wire       core_root;
  wire       fab_root;
  wire [3:0] corr_clk;
  wire       core_rst_sync_n;
  wire       core_rst_fab_n;
  wire       fab_reset_n;
  wire [3:0] deal;
  wire [3:0] host_wake;
  wire       bist_busy;

  // gated clocks of the top's register groups
  wire       stage_clk;
  wire       merge_clk;
  wire [3:0] dump_clk;
  wire       mbist_clk;
  wire       bridge_clk;
  wire       bus_clk;
  wire       stage_enable;
  wire       merge_enable;
  wire [3:0] dump_enable;
  wire       mbist_enable;
  wire       bridge_enable;
  wire       bus_enable;

  rst_ctrl u_rst_ctrl (
    .core_clk        (core_root),
    .fab_clk         (fab_root),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .fab_rst_n       (fab_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .core_rst_fab_n  (core_rst_fab_n),
    .fab_reset_n     (fab_reset_n)
  );

  clk_ctrl u_clk_ctrl (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_sync_n),
    .deal       (deal),
    .host_wake  (host_wake),
    .bist_wake    (bist_busy),
    .group_enable ({bridge_enable, mbist_enable, dump_enable, merge_enable, stage_enable}),
    .bus_enable   (bus_enable),
    .core_root    (core_root),
    .fab_root     (fab_root),
    .corr_clk     (corr_clk),
    .group_clk    ({bridge_clk, mbist_clk, dump_clk, merge_clk, stage_clk}),
    .bus_clk      (bus_clk)
  );

  // bin stream
  wire        hold_req;
  wire        cal_req;
  wire        cmd_bist_start;
  wire        cmd_seq_clear;
  wire [1:0]  zero_mode;
  wire [1:0]  pass_mode;
  wire        accept;
  wire        index_zero;
  wire        index_last;
  wire [3:0]  corr_deal;
  wire [3:0]  lane_read;
  wire [3:0]  bin_valid;
  wire [7:0]  bin_index;
  wire [1:0]  bin_mode;
  wire [95:0] bin_sample;
  wire        empty;
  wire        seq_err;

  in_stage u_in_stage (
    .clk         (core_root),
    .gated_clk   (stage_clk),
    .rst_n       (core_rst_sync_n),
    .gate_enable (stage_enable),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .hold       (hold_req),
    .bist_start (cmd_bist_start),
    .bist_busy  (bist_busy),
    .seq_clear  (cmd_seq_clear),
    .zero_mode  (zero_mode),
    .pass_mode  (pass_mode),
    .accept     (accept),
    .index_zero (index_zero),
    .index_last (index_last),
    .deal       (deal),
    .corr_deal  (corr_deal),
    .lane_read  (lane_read),
    .bin_valid  (bin_valid),
    .bin_index  (bin_index),
    .bin_mode   (bin_mode),
    .bin_sample (bin_sample),
    .empty      (empty),
    .seq_err    (seq_err)
  );

  // calibration sequencer
  wire cmd_grid_step;
  wire cmd_dump_clear;
  wire cmd_overrun_clear;
  wire grid_refused;
  wire cal_active;
  wire step_pending;
  wire dump_busy;
  wire dump_full;
  wire overrun;

  cal_seq u_cal_seq (
    .clk               (core_root),
    .rst_n             (core_rst_sync_n),
    .cal_req           (cal_req),
    .accept            (accept),
    .index_zero        (index_zero),
    .index_last        (index_last),
    .bist_busy         (bist_busy),
    .cmd_grid_step     (cmd_grid_step),
    .cmd_dump_clear    (cmd_dump_clear),
    .cmd_overrun_clear (cmd_overrun_clear),
    .zero_mode         (zero_mode),
    .pass_mode         (pass_mode),
    .grid_refused      (grid_refused),
    .cal_active        (cal_active),
    .step_pending      (step_pending),
    .dump_busy         (dump_busy),
    .dump_full         (dump_full),
    .overrun           (overrun)
  );

  // mbist
  wire        bist_done;
  wire [19:0] bist_fail;
  wire [15:0] corr_fail;
  wire [3:0]  dump_fail;
  wire        bist_en;
  wire        bist_valid;
  wire        bist_write;
  wire [8:0]  bist_addr;
  wire        bist_data;
  wire        bist_clear;

  wire command_decode;

  mbist_ctrl u_mbist_ctrl (
    .clk            (mbist_clk),
    .rst_n          (core_rst_sync_n),
    .command_decode (command_decode),
    .gate_enable    (mbist_enable),
    .start      (cmd_bist_start),
    .empty      (empty),
    .corr_fail  (corr_fail),
    .dump_fail  (dump_fail),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear)
  );

  // host side
  wire        ctrl_cal;
  wire        ctrl_hold;
  wire        start;
  wire [1:0]  start_kind;
  wire        start_write;
  wire [11:0] start_addr;
  wire        resp_valid;
  wire        resp_err;
  wire [31:0] resp_rdata;
  wire        core_ready;
  wire [8:0]  status;
  wire [19:0] fail;

  ahb_slave u_ahb_slave (
    .clk         (fab_root),
    .gated_clk   (bus_clk),
    .rst_n       (fab_reset_n),
    .gate_enable (bus_enable),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hsize       (ahb_hsize),
    .hwdata      (ahb_hwdata),
    .hready      (ahb_hready),
    .hrdata      (ahb_hrdata),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .irq         (ahb_irq),
    .ctrl_cal    (ctrl_cal),
    .ctrl_hold   (ctrl_hold),
    .start       (start),
    .start_kind  (start_kind),
    .start_write (start_write),
    .start_addr  (start_addr),
    .resp_valid  (resp_valid),
    .resp_err    (resp_err),
    .resp_rdata  (resp_rdata),
    .core_ready  (core_ready),
    .status_core (status),
    .fail        (fail)
  );

  wire [8:0]   status_core = {overrun, seq_err, bist_done, bist_busy, dump_full,
                              dump_busy, step_pending, empty, cal_active};
  wire [3:0]   hst_valid;
  wire         hst_write;
  wire [9:0]   hst_addr;
  wire [31:0]  hst_wdata;
  wire [3:0]   hst_rvalid;
  wire [127:0] hst_rdata;
  wire [3:0]   dump_rd_valid;
  wire [8:0]   dump_rd_addr;
  wire [255:0] dump_rdata;

  host_bridge u_host_bridge (
    .fab_clk           (fab_root),
    .fab_rst_n         (fab_reset_n),
    .core_clk          (core_root),
    .core_gated_clk    (bridge_clk),
    .core_rst_n        (core_rst_sync_n),
    .core_rst_fab_n    (core_rst_fab_n),
    .core_gate_enable  (bridge_enable),
    .command_decode    (command_decode),
    .start             (start),
    .start_kind        (start_kind),
    .start_write       (start_write),
    .start_addr        (start_addr),
    .start_wdata       (ahb_hwdata),
    .resp_valid        (resp_valid),
    .resp_err          (resp_err),
    .resp_rdata        (resp_rdata),
    .core_ready        (core_ready),
    .status_core       (status_core),
    .fail_core         (bist_fail),
    .status            (status),
    .fail              (fail),
    .ctrl_cal          (ctrl_cal),
    .ctrl_hold         (ctrl_hold),
    .cal_req           (cal_req),
    .hold_req          (hold_req),
    .cal_active        (cal_active),
    .in_ready          (in_ready),
    .empty             (empty),
    .lane_read         (lane_read),
    .corr_deal         (corr_deal),
    .bist_busy         (bist_busy),
    .dump_busy         (dump_busy),
    .grid_refused      (grid_refused),
    .cmd_grid_step     (cmd_grid_step),
    .cmd_dump_clear    (cmd_dump_clear),
    .cmd_bist_start    (cmd_bist_start),
    .cmd_seq_clear     (cmd_seq_clear),
    .cmd_overrun_clear (cmd_overrun_clear),
    .hst_valid         (hst_valid),
    .hst_write         (hst_write),
    .hst_addr          (hst_addr),
    .hst_wdata         (hst_wdata),
    .hst_rdata         (hst_rdata),
    .host_wake         (host_wake),
    .dump_rd_valid     (dump_rd_valid),
    .dump_rd_addr      (dump_rd_addr),
    .dump_rdata        (dump_rdata)
  );

  // partitions
  wire [3:0]   out_valid;
  wire [31:0]  out_bin;
  wire [511:0] out_data;
  wire [3:0]   dump_valid;
  wire [35:0]  dump_addr;
  wire [255:0] dump_data;

  corr u_corr0 (
    .core_clk   (corr_clk[0]),
    .core_rst_n (core_rst_sync_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2:0]),
    .scan_out   (scan_out[2:0]),
    .bin_valid  (bin_valid[0]),
    .bin_index  (bin_index),
    .bin_mode   (bin_mode),
    .bin_sample (bin_sample),
    .out_valid  (out_valid[0]),
    .out_bin    (out_bin[7:0]),
    .out_data   (out_data[127:0]),
    .dump_valid (dump_valid[0]),
    .dump_addr  (dump_addr[8:0]),
    .dump_data  (dump_data[63:0]),
    .hst_valid  (hst_valid[0]),
    .hst_write  (hst_write),
    .hst_addr   (hst_addr),
    .hst_wdata  (hst_wdata),
    .hst_rvalid (hst_rvalid[0]),
    .hst_rdata  (hst_rdata[31:0]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (corr_fail[3:0])
  );

  corr u_corr1 (
    .core_clk   (corr_clk[1]),
    .core_rst_n (core_rst_sync_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:3]),
    .scan_out   (scan_out[5:3]),
    .bin_valid  (bin_valid[1]),
    .bin_index  (bin_index),
    .bin_mode   (bin_mode),
    .bin_sample (bin_sample),
    .out_valid  (out_valid[1]),
    .out_bin    (out_bin[15:8]),
    .out_data   (out_data[255:128]),
    .dump_valid (dump_valid[1]),
    .dump_addr  (dump_addr[17:9]),
    .dump_data  (dump_data[127:64]),
    .hst_valid  (hst_valid[1]),
    .hst_write  (hst_write),
    .hst_addr   (hst_addr),
    .hst_wdata  (hst_wdata),
    .hst_rvalid (hst_rvalid[1]),
    .hst_rdata  (hst_rdata[63:32]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (corr_fail[7:4])
  );

  corr u_corr2 (
    .core_clk   (corr_clk[2]),
    .core_rst_n (core_rst_sync_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8:6]),
    .scan_out   (scan_out[8:6]),
    .bin_valid  (bin_valid[2]),
    .bin_index  (bin_index),
    .bin_mode   (bin_mode),
    .bin_sample (bin_sample),
    .out_valid  (out_valid[2]),
    .out_bin    (out_bin[23:16]),
    .out_data   (out_data[383:256]),
    .dump_valid (dump_valid[2]),
    .dump_addr  (dump_addr[26:18]),
    .dump_data  (dump_data[191:128]),
    .hst_valid  (hst_valid[2]),
    .hst_write  (hst_write),
    .hst_addr   (hst_addr),
    .hst_wdata  (hst_wdata),
    .hst_rvalid (hst_rvalid[2]),
    .hst_rdata  (hst_rdata[95:64]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (corr_fail[11:8])
  );

  corr u_corr3 (
    .core_clk   (corr_clk[3]),
    .core_rst_n (core_rst_sync_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:9]),
    .scan_out   (scan_out[11:9]),
    .bin_valid  (bin_valid[3]),
    .bin_index  (bin_index),
    .bin_mode   (bin_mode),
    .bin_sample (bin_sample),
    .out_valid  (out_valid[3]),
    .out_bin    (out_bin[31:24]),
    .out_data   (out_data[511:384]),
    .dump_valid (dump_valid[3]),
    .dump_addr  (dump_addr[35:27]),
    .dump_data  (dump_data[255:192]),
    .hst_valid  (hst_valid[3]),
    .hst_write  (hst_write),
    .hst_addr   (hst_addr),
    .hst_wdata  (hst_wdata),
    .hst_rvalid (hst_rvalid[3]),
    .hst_rdata  (hst_rdata[127:96]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (corr_fail[15:12])
  );

  // dump buffers
  dump_buf u_dump0 (
    .clk         (core_root),
    .gated_clk   (dump_clk[0]),
    .rst_n       (core_rst_sync_n),
    .test_mode   (test_mode),
    .dump_window (dump_busy),
    .bist_busy   (bist_busy),
    .gate_enable (dump_enable[0]),
    .dump_valid (dump_valid[0]),
    .dump_addr  (dump_addr[8:0]),
    .dump_data  (dump_data[63:0]),
    .rd_valid   (dump_rd_valid[0]),
    .rd_addr    (dump_rd_addr),
    .rdata      (dump_rdata[63:0]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .fail       (dump_fail[0])
  );

  dump_buf u_dump1 (
    .clk         (core_root),
    .gated_clk   (dump_clk[1]),
    .rst_n       (core_rst_sync_n),
    .test_mode   (test_mode),
    .dump_window (dump_busy),
    .bist_busy   (bist_busy),
    .gate_enable (dump_enable[1]),
    .dump_valid (dump_valid[1]),
    .dump_addr  (dump_addr[17:9]),
    .dump_data  (dump_data[127:64]),
    .rd_valid   (dump_rd_valid[1]),
    .rd_addr    (dump_rd_addr),
    .rdata      (dump_rdata[127:64]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .fail       (dump_fail[1])
  );

  dump_buf u_dump2 (
    .clk         (core_root),
    .gated_clk   (dump_clk[2]),
    .rst_n       (core_rst_sync_n),
    .test_mode   (test_mode),
    .dump_window (dump_busy),
    .bist_busy   (bist_busy),
    .gate_enable (dump_enable[2]),
    .dump_valid (dump_valid[2]),
    .dump_addr  (dump_addr[26:18]),
    .dump_data  (dump_data[191:128]),
    .rd_valid   (dump_rd_valid[2]),
    .rd_addr    (dump_rd_addr),
    .rdata      (dump_rdata[191:128]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .fail       (dump_fail[2])
  );

  dump_buf u_dump3 (
    .clk         (core_root),
    .gated_clk   (dump_clk[3]),
    .rst_n       (core_rst_sync_n),
    .test_mode   (test_mode),
    .dump_window (dump_busy),
    .bist_busy   (bist_busy),
    .gate_enable (dump_enable[3]),
    .dump_valid (dump_valid[3]),
    .dump_addr  (dump_addr[35:27]),
    .dump_data  (dump_data[255:192]),
    .rd_valid   (dump_rd_valid[3]),
    .rd_addr    (dump_rd_addr),
    .rdata      (dump_rdata[255:192]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .fail       (dump_fail[3])
  );

  // results
  out_merge u_out_merge (
    .clk         (merge_clk),
    .rst_n       (core_rst_sync_n),
    .empty       (empty),
    .gate_enable (merge_enable),
    .out_valid (out_valid),
    .out_bin   (out_bin),
    .out_data  (out_data),
    .res_valid (res_valid),
    .res_bin   (res_bin),
    .res_data  (res_data)
  );

endmodule
