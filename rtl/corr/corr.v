module corr #(
    parameter LANES = 3
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         scan_en,
    input  wire [2:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [2:0]   scan_out,
    input  wire         bin_valid,
    input  wire [7:0]   bin_index,
    input  wire [1:0]   bin_mode,
    input  wire [95:0]  bin_sample,
    output wire         out_valid,
    output wire [7:0]   out_bin,
    output wire [127:0] out_data,
    output wire         dump_valid,
    output wire [8:0]   dump_addr,
    output wire [63:0]  dump_data,
    input  wire         hst_valid,
    input  wire         hst_write,
    input  wire [9:0]   hst_addr,
    input  wire [31:0]  hst_wdata,
    output wire         hst_rvalid,
    output wire [31:0]  hst_rdata,
    input  wire         bist_en,
    input  wire         bist_valid,
    input  wire         bist_write,
    input  wire [8:0]   bist_addr,
    input  wire         bist_data,
    input  wire         bist_clear,
    output wire [LANES:0] bist_fail
);

  // chains are stitched after placement
  assign scan_out = 3'b000;

  // Every group's clock runs while reset is asserted and for the edge after
  // it, because several valid flags clear by loading from registers that
  // reset holds.
  reg reset_done;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  wire reset_open = ~reset_done;

  // bin capture and word sequencer
  wire                issue_read;
  wire [5:0]          issue_slot;
  wire [2:0]          issue_step;
  wire                stage3_valid;
  wire [1:0]          stage3_mode;
  wire [5:0]          stage3_slot;
  wire [2:0]          stage3_step;
  wire [24*LANES-1:0] stage3_sample;
  wire [32*LANES-1:0] stage3_operand;
  wire [95:0]         hold_sample;
  wire [7:0]          hold_index;

  bin_capture #(
      .LANES(LANES)
  ) u_bin_capture (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .reset_open    (reset_open),
      .bin_valid     (bin_valid),
      .bin_index     (bin_index),
      .bin_mode      (bin_mode),
      .bin_sample    (bin_sample),
      .issue_read    (issue_read),
      .issue_slot    (issue_slot),
      .issue_step    (issue_step),
      .stage3_valid  (stage3_valid),
      .stage3_mode   (stage3_mode),
      .stage3_slot   (stage3_slot),
      .stage3_step   (stage3_step),
      .stage3_sample (stage3_sample),
      .stage3_operand(stage3_operand),
      .hold_sample   (hold_sample),
      .hold_index    (hold_index)
  );

  // matrix store
  wire [LANES:0]      bist_check;
  wire [32*LANES-1:0] matrix_capture;
  wire [LANES-2:0]    matrix_bist_en;
  wire [LANES-2:0]    matrix_bist_men;
  wire [LANES-2:0]    matrix_bist_wen;
  wire [LANES-2:0]    matrix_bist_ren;
  wire [9*LANES-10:0] matrix_bist_addr;
  wire [LANES-2:0]    matrix_bist_data;

  coef_store #(
      .LANES(LANES)
  ) u_coef_store (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .test_mode  (test_mode),
      .reset_open (reset_open),
      .issue_read (issue_read),
      .issue_slot (issue_slot),
      .issue_step (issue_step),
      .hst_valid  (hst_valid),
      .hst_write  (hst_write),
      .hst_addr   (hst_addr),
      .hst_wdata  (hst_wdata),
      .hst_rvalid (hst_rvalid),
      .hst_rdata  (hst_rdata),
      .capture    (matrix_capture),
      .bist_en    (matrix_bist_en),
      .bist_men   (matrix_bist_men),
      .bist_wen   (matrix_bist_wen),
      .bist_ren   (matrix_bist_ren),
      .bist_addr  (matrix_bist_addr),
      .bist_data  (matrix_bist_data),
      .bist_check (bist_check[LANES-2:0])
  );

  // multiplier lanes
  wire [30*LANES-1:0] product_real;
  wire [30*LANES-1:0] product_imag;
  wire                calibrate = (stage3_mode != 2'd0);
  wire                stage4_valid;
  wire                stage4_calibrate;
  wire [2:0]          stage4_step;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      cmac_lane #(
          .LANES(LANES),
          .LANE (lane)
      ) u_cmac_lane (
          .clk             (core_clk),
          .test_mode       (test_mode),
          .reset_open      (reset_open),
          .stage3_valid    (stage3_valid),
          .calibrate       (calibrate),
          .stage3_step     (stage3_step),
          .stage4_valid    (stage4_valid),
          .stage4_calibrate(stage4_calibrate),
          .stage4_step     (stage4_step),
          .sample          (stage3_sample[24*lane +: 24]),
          .coefficient     (matrix_capture[32*lane +: 32]),
          .operand         (stage3_operand[32*lane +: 32]),
          .product_real    (product_real[30*lane +: 30]),
          .product_imag    (product_imag[30*lane +: 30])
      );
    end
  endgenerate

  // accumulate and output register
  acc_out #(
      .LANES(LANES)
  ) u_acc_out (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .reset_open      (reset_open),
      .stage3_valid    (stage3_valid),
      .stage3_mode     (stage3_mode),
      .stage3_step     (stage3_step),
      .product_real    (product_real),
      .product_imag    (product_imag),
      .hold_sample     (hold_sample),
      .hold_index      (hold_index),
      .stage4_valid    (stage4_valid),
      .stage4_calibrate(stage4_calibrate),
      .stage4_step     (stage4_step),
      .out_valid       (out_valid),
      .out_bin         (out_bin),
      .out_data        (out_data)
  );

  // covariance
  wire [31:0] cov0_capture;
  wire [31:0] cov1_capture;
  wire        cov0_bist_en;
  wire        cov0_bist_write;
  wire        cov0_bist_read;
  wire [8:0]  cov0_bist_addr;
  wire        cov0_bist_data;
  wire        cov1_bist_en;
  wire        cov1_bist_write;
  wire        cov1_bist_read;
  wire [8:0]  cov1_bist_addr;
  wire        cov1_bist_data;

  cov_acc u_cov_acc (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .test_mode      (test_mode),
      .reset_open     (reset_open),
      .stage3_valid   (stage3_valid),
      .stage3_mode    (stage3_mode),
      .stage3_slot    (stage3_slot),
      .stage3_step    (stage3_step),
      .cov0_product   (product_real[29:0]),
      .cov1_product   (product_real[59:30]),
      .dump_valid     (dump_valid),
      .dump_addr      (dump_addr),
      .dump_data      (dump_data),
      .cov0_capture   (cov0_capture),
      .cov1_capture   (cov1_capture),
      .cov0_bist_en   (cov0_bist_en),
      .cov0_bist_write(cov0_bist_write),
      .cov0_bist_read (cov0_bist_read),
      .cov0_bist_addr (cov0_bist_addr),
      .cov0_bist_data (cov0_bist_data),
      .cov1_bist_en   (cov1_bist_en),
      .cov1_bist_write(cov1_bist_write),
      .cov1_bist_read (cov1_bist_read),
      .cov1_bist_addr (cov1_bist_addr),
      .cov1_bist_data (cov1_bist_data),
      .cov0_bist_check(bist_check[LANES-1]),
      .cov1_bist_check(bist_check[LANES])
  );

  // memory test
  bist_local #(
      .LANES(LANES)
  ) u_bist_local (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .reset_open      (reset_open),
      .bist_en         (bist_en),
      .bist_valid      (bist_valid),
      .bist_write      (bist_write),
      .bist_addr       (bist_addr),
      .bist_data       (bist_data),
      .bist_clear      (bist_clear),
      .matrix_capture  (matrix_capture),
      .cov0_capture    (cov0_capture),
      .cov1_capture    (cov1_capture),
      .matrix_bist_en  (matrix_bist_en),
      .matrix_bist_men (matrix_bist_men),
      .matrix_bist_wen (matrix_bist_wen),
      .matrix_bist_ren (matrix_bist_ren),
      .matrix_bist_addr(matrix_bist_addr),
      .matrix_bist_data(matrix_bist_data),
      .cov0_bist_en    (cov0_bist_en),
      .cov0_bist_write (cov0_bist_write),
      .cov0_bist_read  (cov0_bist_read),
      .cov0_bist_addr  (cov0_bist_addr),
      .cov0_bist_data  (cov0_bist_data),
      .cov1_bist_en    (cov1_bist_en),
      .cov1_bist_write (cov1_bist_write),
      .cov1_bist_read  (cov1_bist_read),
      .cov1_bist_addr  (cov1_bist_addr),
      .cov1_bist_data  (cov1_bist_data),
      .bist_check      (bist_check),
      .bist_fail       (bist_fail)
  );

endmodule
