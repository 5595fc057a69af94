module cmac_lane #(
    parameter LANES = 3,
    parameter LANE = 0
) (
    input  wire               clk,
    input  wire               test_mode,
    input  wire               reset_open,
    input  wire               stage3_valid,
    input  wire               calibrate,
    input  wire [2:0]         stage3_step,
    input  wire               stage4_valid,
    input  wire               stage4_calibrate,
    input  wire [2:0]         stage4_step,
    input  wire [23:0]        sample,
    input  wire [31:0]        coefficient,
    input  wire [31:0]        operand,
    output reg  signed [29:0] product_real,
    output reg  signed [29:0] product_imag
);

  // a correction bin carries words 0 to 5 at three lanes, a calibration bin
  // all eight words on lanes 0 and 1
  function carried;
    input       valid;
    input       calibration;
    input [2:0] step;
    begin
      if (calibration) begin
        carried = valid && (LANE < 2);
      end else begin
        carried = valid && (LANES == 2 || step < 3'd6);
      end
    end
  endfunction

  wire [31:0] factor = calibrate ? operand : coefficient;

  wire signed [11:0] sample_real = sample[11:0];
  wire signed [11:0] sample_imag = sample[23:12];
  wire signed [15:0] factor_real = factor[15:0];
  wire signed [15:0] factor_imag = factor[31:16];

  // partial products
  wire              multiply_clk;
  reg signed [27:0] real_real;
  reg signed [27:0] imag_imag;
  reg signed [27:0] real_imag;
  reg signed [27:0] imag_real;

  clock_gate u_multiply_gate (
      .clk        (clk),
      .enable     (carried(stage3_valid, calibrate, stage3_step) | reset_open),
      .test_enable(test_mode),
      .gated_clk  (multiply_clk)
  );

  always @(posedge multiply_clk) begin
    real_real <= sample_real * factor_real;
    imag_imag <= sample_imag * factor_imag;
    real_imag <= sample_real * factor_imag;
    imag_real <= sample_imag * factor_real;
  end

  // complex sum, 30 bits because (-2048)(-32768) twice reaches 2^28
  wire sum_clk;

  clock_gate u_sum_gate (
      .clk        (clk),
      .enable     (carried(stage4_valid, stage4_calibrate, stage4_step) | reset_open),
      .test_enable(test_mode),
      .gated_clk  (sum_clk)
  );

  always @(posedge sum_clk) begin
    product_real <= {{2{real_real[27]}}, real_real} - {{2{imag_imag[27]}}, imag_imag};
    product_imag <= {{2{real_imag[27]}}, real_imag} + {{2{imag_real[27]}}, imag_real};
  end

endmodule
