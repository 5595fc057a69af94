module cov_acc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        reset_open,
    input  wire        stage3_valid,
    input  wire [1:0]  stage3_mode,
    input  wire [5:0]  stage3_slot,
    input  wire [2:0]  stage3_step,
    input  wire [29:0] cov0_product,
    input  wire [29:0] cov1_product,
    output reg         dump_valid,
    output reg  [8:0]  dump_addr,
    output reg  [63:0] dump_data,
    output reg  [31:0] cov0_capture,
    output reg  [31:0] cov1_capture,
    input  wire        cov0_bist_en,
    input  wire        cov0_bist_write,
    input  wire        cov0_bist_read,
    input  wire [8:0]  cov0_bist_addr,
    input  wire        cov0_bist_data,
    input  wire        cov1_bist_en,
    input  wire        cov1_bist_write,
    input  wire        cov1_bist_read,
    input  wire [8:0]  cov1_bist_addr,
    input  wire        cov1_bist_data,
    input  wire        cov0_bist_check,
    input  wire        cov1_bist_check
);

  localparam [1:0] ACCUMULATE = 2'd1;
  localparam [1:0] DUMP = 2'd3;

  function [31:0] widen;
    input [29:0] product;
    begin
      widen = {{2{product[29]}}, product};
    end
  endfunction

  function [31:0] saturate_add;
    input [31:0] sum;
    input [29:0] product;
    reg   [32:0] total;
    begin
      total = {sum[31], sum} + {{3{product[29]}}, product};
      if (total[32] != total[31]) begin
        saturate_add = total[32] ? 32'h8000_0000 : 32'h7fff_ffff;
      end else begin
        saturate_add = total[31:0];
      end
    end
  endfunction

  // old sums are read on port b for accumulate and dump passes
  wire       read_enable = stage3_valid && stage3_mode[0];
  wire [8:0] read_addr = {stage3_slot, stage3_step};

  // pipeline, sums and dump port, clocked through calibration passes and
  // their drain. A dump word is also a write word, so write_valid keeps the
  // gate open for it.
  wire      pipeline_clk;
  wire      calibration_word = stage3_valid && (stage3_mode != 2'd0);
  reg       stage4_active;
  reg       stage5_active;
  reg [1:0] stage4_mode;
  reg [1:0] stage5_mode;
  reg [8:0] stage4_addr;
  reg [8:0] stage5_addr;
  reg       write_valid;

  clock_gate u_pipeline_gate (
      .clk        (clk),
      .enable     (calibration_word | stage4_active | stage5_active | write_valid | reset_open),
      .test_enable(test_mode),
      .gated_clk  (pipeline_clk)
  );

  always @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_active <= 1'b0;
      stage5_active <= 1'b0;
    end else begin
      stage4_active <= calibration_word;
      stage5_active <= stage4_active;
    end
  end

  always @(posedge pipeline_clk) begin
    stage4_mode <= stage3_mode;
    stage5_mode <= stage4_mode;
    stage4_addr <= read_addr;
    stage5_addr <= stage4_addr;
  end

  // read capture beside the macros, no logic after DOUT, clocked after a
  // port B or BIST read
  wire [31:0] cov0_dout;
  wire [31:0] cov1_dout;
  wire        cov0_capture_clk;
  wire        cov1_capture_clk;
  reg         read_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable;
    end
  end

  clock_gate u_cov0_capture_gate (
      .clk        (clk),
      .enable     (read_done | cov0_bist_check | reset_open),
      .test_enable(test_mode),
      .gated_clk  (cov0_capture_clk)
  );

  clock_gate u_cov1_capture_gate (
      .clk        (clk),
      .enable     (read_done | cov1_bist_check | reset_open),
      .test_enable(test_mode),
      .gated_clk  (cov1_capture_clk)
  );

  always @(posedge cov0_capture_clk) begin
    cov0_capture <= cov0_dout;
  end

  always @(posedge cov1_capture_clk) begin
    cov1_capture <= cov1_dout;
  end

  // new sums, written on port a three cycles after the read
  wire [31:0] cov0_next = (stage5_mode == ACCUMULATE) ? saturate_add(cov0_capture, cov0_product) : widen(cov0_product);
  wire [31:0] cov1_next = (stage5_mode == ACCUMULATE) ? saturate_add(cov1_capture, cov1_product) : widen(cov1_product);

  reg [8:0]  write_addr;
  reg [31:0] cov0_sum;
  reg [31:0] cov1_sum;

  always @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stage5_active;
    end
  end

  always @(posedge pipeline_clk) begin
    write_addr <= stage5_addr;
    cov0_sum <= cov0_next;
    cov1_sum <= cov1_next;
  end

  // dump port
  wire dump_now = stage5_active && (stage5_mode == DUMP);

  always @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_addr <= 9'd0;
      dump_data <= 64'd0;
    end else begin
      dump_valid <= dump_now;
      dump_addr <= dump_now ? stage5_addr : 9'd0;
      dump_data <= dump_now ? {cov1_capture, cov0_capture} : 64'd0;
    end
  end

  // memories
  wire [31:0] cov0_unused;
  wire [31:0] cov1_unused;

  sram_2p_512x32 u_cov0 (
      .clk        (clk),
      .test_mode  (test_mode),
      .bist_en    (cov0_bist_en),
      .a_men      (write_valid),
      .a_wen      (write_valid),
      .a_ren      (1'b0),
      .a_addr     (write_addr),
      .a_din      (cov0_sum),
      .a_bm       ({32{1'b1}}),
      .a_dout     (cov0_unused),
      .a_bist_men (cov0_bist_write),
      .a_bist_wen (cov0_bist_write),
      .a_bist_ren (1'b0),
      .a_bist_addr(cov0_bist_addr),
      .a_bist_din ({32{cov0_bist_data}}),
      .a_bist_bm  ({32{1'b1}}),
      .b_men      (read_enable),
      .b_wen      (1'b0),
      .b_ren      (read_enable),
      .b_addr     (read_addr),
      .b_din      (32'd0),
      .b_bm       (32'd0),
      .b_dout     (cov0_dout),
      .b_bist_men (cov0_bist_read),
      .b_bist_wen (1'b0),
      .b_bist_ren (cov0_bist_read),
      .b_bist_addr(cov0_bist_addr),
      .b_bist_din (32'd0),
      .b_bist_bm  (32'd0)
  );

  sram_2p_512x32 u_cov1 (
      .clk        (clk),
      .test_mode  (test_mode),
      .bist_en    (cov1_bist_en),
      .a_men      (write_valid),
      .a_wen      (write_valid),
      .a_ren      (1'b0),
      .a_addr     (write_addr),
      .a_din      (cov1_sum),
      .a_bm       ({32{1'b1}}),
      .a_dout     (cov1_unused),
      .a_bist_men (cov1_bist_write),
      .a_bist_wen (cov1_bist_write),
      .a_bist_ren (1'b0),
      .a_bist_addr(cov1_bist_addr),
      .a_bist_din ({32{cov1_bist_data}}),
      .a_bist_bm  ({32{1'b1}}),
      .b_men      (read_enable),
      .b_wen      (1'b0),
      .b_ren      (read_enable),
      .b_addr     (read_addr),
      .b_din      (32'd0),
      .b_bm       (32'd0),
      .b_dout     (cov1_dout),
      .b_bist_men (cov1_bist_read),
      .b_bist_wen (1'b0),
      .b_bist_ren (cov1_bist_read),
      .b_bist_addr(cov1_bist_addr),
      .b_bist_din (32'd0),
      .b_bist_bm  (32'd0)
  );

endmodule
