module bin_capture #(
    parameter LANES = 3
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                test_mode,
    input  wire                reset_open,
    input  wire                bin_valid,
    input  wire [7:0]          bin_index,
    input  wire [1:0]          bin_mode,
    input  wire [95:0]         bin_sample,
    output wire                issue_read,
    output wire [5:0]          issue_slot,
    output wire [2:0]          issue_step,
    output reg                 stage3_valid,
    output reg  [1:0]          stage3_mode,
    output reg  [5:0]          stage3_slot,
    output reg  [2:0]          stage3_step,
    output wire [24*LANES-1:0] stage3_sample,
    output wire [32*LANES-1:0] stage3_operand,
    output reg  [95:0]         hold_sample,
    output reg  [7:0]          hold_index
);

  // samples (i, j) of the product x_i conj(x_j) for each calibration word
  function [3:0] calibration_pair;
    input [2:0] step;
    input       second_lane;
    begin
      case (step)
        3'd0: calibration_pair = {2'd0, 2'd1};
        3'd1: calibration_pair = {2'd0, 2'd2};
        3'd2: calibration_pair = {2'd0, 2'd3};
        3'd3: calibration_pair = {2'd1, 2'd2};
        3'd4: calibration_pair = {2'd1, 2'd3};
        3'd5: calibration_pair = {2'd2, 2'd3};
        3'd6: calibration_pair = second_lane ? {2'd2, 2'd2} : {2'd0, 2'd0};
        default: calibration_pair = second_lane ? {2'd3, 2'd3} : {2'd1, 2'd1};
      endcase
    end
  endfunction

  // port registers
  reg        port_valid;
  reg [7:0]  port_index;
  reg [1:0]  port_mode;
  reg [95:0] port_sample;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= bin_valid;
    end
  end

  always @(posedge clk) begin
    port_index <= bin_index;
    port_mode <= bin_mode;
    port_sample <= bin_sample;
  end

  // bin hold, clocked once a bin
  wire      hold_clk;
  reg [1:0] hold_mode;

  clock_gate u_hold_gate (
      .clk        (clk),
      .enable     (port_valid | reset_open),
      .test_enable(test_mode),
      .gated_clk  (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_sample <= port_sample;
    hold_index <= port_index;
    hold_mode <= port_mode;
  end

  // word sequencer
  reg       busy;
  reg [2:0] step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 3'd0;
    end else if (port_valid) begin
      busy <= 1'b1;
      step <= 3'd1;
    end else if (busy) begin
      busy <= (step != 3'd7);
      step <= step + 3'd1;
    end
  end

  // word 0 is issued from the port registers, so the store sees its address one edge after the bin arrives
  wire       issue_valid = port_valid | busy;
  wire [1:0] issue_mode = busy ? hold_mode : port_mode;

  assign issue_slot = busy ? hold_index[7:2] : port_index[7:2];
  assign issue_step = busy ? step : 3'd0;
  assign issue_read = issue_valid && (issue_mode == 2'd0) && (LANES == 2 || issue_step < 3'd6);

  // word tags
  reg       stage2_valid;
  reg [1:0] stage2_mode;
  reg [5:0] stage2_slot;
  reg [2:0] stage2_step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= issue_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always @(posedge clk) begin
    stage2_mode <= issue_mode;
    stage2_slot <= issue_slot;
    stage2_step <= issue_step;
    stage3_mode <= stage2_mode;
    stage3_slot <= stage2_slot;
    stage3_step <= stage2_step;
  end

  // multiplier operands, clocked for the words that the lane carries
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_operand
      localparam [1:0] LANE_OFFSET = lane;

      // at three lanes the sample index is (3 * step + lane) mod 4
      wire [1:0]  spread_index = stage2_step[1:0] * 2'd3 + LANE_OFFSET;
      wire [1:0]  correction_index = (LANES == 2) ? stage2_step[1:0] : spread_index;
      wire [3:0]  pair = calibration_pair(stage2_step, lane == 1);
      wire [1:0]  sample_index = (stage2_mode == 2'd0) ? correction_index : pair[3:2];
      wire [23:0] partner = hold_sample[24*pair[1:0] +: 24];
      wire [15:0] partner_real = {{4{partner[11]}}, partner[11:0]};
      wire [15:0] partner_imag = {{4{partner[23]}}, partner[23:12]};

      // lane 1 multiplies by -j conj(x_j) on the off-diagonal words, so that the
      // real part of its product is the imaginary part of the pair
      wire        rotate = (lane == 1) && (stage2_step < 3'd6);
      wire [31:0] operand = rotate ? {-partner_real, -partner_imag} : {-partner_imag, partner_real};

      wire        carried = (stage2_mode == 2'd0) ? (LANES == 2 || stage2_step < 3'd6) : (lane < 2);
      wire        operand_clk;
      reg  [23:0] sample_register;
      reg  [31:0] operand_register;

      clock_gate u_operand_gate (
          .clk        (clk),
          .enable     ((stage2_valid & carried) | reset_open),
          .test_enable(test_mode),
          .gated_clk  (operand_clk)
      );

      always @(posedge operand_clk) begin
        sample_register <= hold_sample[24*sample_index +: 24];
        operand_register <= operand;
      end

      assign stage3_sample[24*lane +: 24] = sample_register;
      assign stage3_operand[32*lane +: 32] = operand_register;
    end
  endgenerate

endmodule
