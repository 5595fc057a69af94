module coef_store #(
    parameter LANES = 3
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                test_mode,
    input  wire                reset_open,
    input  wire                issue_read,
    input  wire [5:0]          issue_slot,
    input  wire [2:0]          issue_step,
    input  wire                hst_valid,
    input  wire                hst_write,
    input  wire [9:0]          hst_addr,
    input  wire [31:0]         hst_wdata,
    output reg                 hst_rvalid,
    output reg  [31:0]         hst_rdata,
    output wire [32*LANES-1:0] capture,
    input  wire [LANES-2:0]    bist_en,
    input  wire [LANES-2:0]    bist_men,
    input  wire [LANES-2:0]    bist_wen,
    input  wire [LANES-2:0]    bist_ren,
    input  wire [9*LANES-10:0] bist_addr,
    input  wire [LANES-2:0]    bist_data,
    input  wire [LANES-2:0]    bist_check
);

  localparam WIDTH = 32 * LANES;
  localparam LANE_BITS = (LANES == 2) ? 1 : 2;

  // port registers
  reg        host_valid;
  reg        host_write;
  reg [9:0]  host_addr;
  reg [31:0] host_wdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid <= 1'b0;
    end else begin
      host_valid <= hst_valid;
    end
  end

  always @(posedge clk) begin
    host_write <= hst_write;
    host_addr <= hst_addr;
    host_wdata <= hst_wdata;
  end

  // coefficient c is held in word c / 3, lane c mod 3
  function [4:0] place_three;
    input [3:0] coefficient;
    begin
      case (coefficient)
        4'd0: place_three = {3'd0, 2'd0};
        4'd1: place_three = {3'd0, 2'd1};
        4'd2: place_three = {3'd0, 2'd2};
        4'd3: place_three = {3'd1, 2'd0};
        4'd4: place_three = {3'd1, 2'd1};
        4'd5: place_three = {3'd1, 2'd2};
        4'd6: place_three = {3'd2, 2'd0};
        4'd7: place_three = {3'd2, 2'd1};
        4'd8: place_three = {3'd2, 2'd2};
        4'd9: place_three = {3'd3, 2'd0};
        4'd10: place_three = {3'd3, 2'd1};
        4'd11: place_three = {3'd3, 2'd2};
        4'd12: place_three = {3'd4, 2'd0};
        4'd13: place_three = {3'd4, 2'd1};
        4'd14: place_three = {3'd4, 2'd2};
        default: place_three = {3'd5, 2'd0};
      endcase
    end
  endfunction

  // location to word and lane
  wire [3:0] host_coefficient = host_addr[3:0];
  wire [2:0] host_step;
  wire [LANE_BITS-1:0] host_lane;

  generate
    if (LANES == 2) begin : g_map_two
      assign host_step = {host_coefficient[2], host_coefficient[1:0]};
      assign host_lane = host_coefficient[3];
    end else begin : g_map_three
      assign {host_step, host_lane} = place_three(host_coefficient);
    end
  endgenerate

  // macro pins
  wire             host_write_enable = host_valid & host_write;
  wire             host_read_enable = host_valid & ~host_write;
  wire             memory_enable = issue_read | host_valid;
  wire             read_enable = issue_read | host_read_enable;
  wire [8:0]       memory_addr = host_valid ? {host_addr[9:4], host_step} : {issue_slot, issue_step};
  wire [WIDTH-1:0] memory_din = {LANES{host_wdata}};
  wire [WIDTH-1:0] memory_bm;
  wire [WIDTH-1:0] memory_dout;
  wire [WIDTH-1:0] bist_bm = {WIDTH{1'b1}};

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_mask
      assign memory_bm[32*lane +: 32] = {32{host_lane == lane}};
    end
  endgenerate

  sram_1p_512x64 u_matrix (
      .clk      (clk),
      .test_mode(test_mode),
      .men      (memory_enable),
      .wen      (host_write_enable),
      .ren      (read_enable),
      .addr     (memory_addr),
      .din      (memory_din[63:0]),
      .bm       (memory_bm[63:0]),
      .dout     (memory_dout[63:0]),
      .bist_en  (bist_en[0]),
      .bist_men (bist_men[0]),
      .bist_wen (bist_wen[0]),
      .bist_ren (bist_ren[0]),
      .bist_addr(bist_addr[8:0]),
      .bist_din ({64{bist_data[0]}}),
      .bist_bm  (bist_bm[63:0])
  );

  generate
    if (LANES == 3) begin : g_third_lane
      sram_1p_512x32 u_matrix_lane2 (
          .clk      (clk),
          .test_mode(test_mode),
          .men      (memory_enable),
          .wen      (host_write_enable),
          .ren      (read_enable),
          .addr     (memory_addr),
          .din      (memory_din[95:64]),
          .bm       (memory_bm[95:64]),
          .dout     (memory_dout[95:64]),
          .bist_en  (bist_en[1]),
          .bist_men (bist_men[1]),
          .bist_wen (bist_wen[1]),
          .bist_ren (bist_ren[1]),
          .bist_addr(bist_addr[17:9]),
          .bist_din ({32{bist_data[1]}}),
          .bist_bm  (bist_bm[95:64])
      );
    end
  endgenerate

  // read capture beside each macro, no logic after DOUT, clocked after a
  // lane, host or BIST read
  reg read_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable;
    end
  end

  wire        capture_clk;
  reg  [63:0] matrix_capture;

  // the 32-bit macro's row would save too little behind a gate of its own,
  // so both rows share one
  clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (read_done | (|bist_check) | reset_open),
      .test_enable(test_mode),
      .gated_clk  (capture_clk)
  );

  always @(posedge capture_clk) begin
    matrix_capture <= memory_dout[63:0];
  end

  assign capture[63:0] = matrix_capture;

  generate
    if (LANES == 3) begin : g_third_capture
      reg [31:0] lane2_capture;

      always @(posedge capture_clk) begin
        lane2_capture <= memory_dout[95:64];
      end

      assign capture[95:64] = lane2_capture;
    end
  endgenerate

  // host read return, clocked from a host access until its answer
  reg       read_issued;
  reg       read_captured;
  reg [LANE_BITS-1:0] read_issued_lane;
  reg [LANE_BITS-1:0] read_captured_lane;

  wire [31:0] read_word;

  generate
    if (LANES == 2) begin : g_read_two
      assign read_word = capture[32*read_captured_lane +: 32];
    end else begin : g_read_three
      assign read_word = read_captured_lane[1] ? capture[95:64] : capture[32*read_captured_lane[0] +: 32];
    end
  endgenerate

  wire host_clk;

  clock_gate u_host_gate (
      .clk        (clk),
      .enable     (host_valid | read_issued | read_captured | hst_rvalid | reset_open),
      .test_enable(test_mode),
      .gated_clk  (host_clk)
  );

  always @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_captured <= 1'b0;
      hst_rvalid <= 1'b0;
      hst_rdata <= 32'd0;
    end else begin
      read_issued <= host_read_enable;
      read_captured <= read_issued;
      hst_rvalid <= read_captured;
      hst_rdata <= read_captured ? read_word : 32'd0;
    end
  end

  always @(posedge host_clk) begin
    read_issued_lane <= host_lane;
    read_captured_lane <= read_issued_lane;
  end

endmodule
