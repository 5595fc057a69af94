module acc_out #(
    parameter LANES = 3
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                test_mode,
    input  wire                reset_open,
    input  wire                stage3_valid,
    input  wire [1:0]          stage3_mode,
    input  wire [2:0]          stage3_step,
    input  wire [30*LANES-1:0] product_real,
    input  wire [30*LANES-1:0] product_imag,
    input  wire [95:0]         hold_sample,
    input  wire [7:0]          hold_index,
    output reg                 stage4_valid,
    output reg                 stage4_calibrate,
    output reg  [2:0]          stage4_step,
    output reg                 out_valid,
    output reg  [7:0]          out_bin,
    output reg  [127:0]        out_data
);

  function [31:0] widen;
    input [29:0] product;
    begin
      widen = {{2{product[29]}}, product};
    end
  endfunction

  // calibration results pass x * 2^14 through the rounding, which gives x * 16
  function [31:0] identity;
    input [11:0] sample;
    begin
      identity = {{6{sample[11]}}, sample, 14'd0};
    end
  endfunction

  // takes bits 31:9 of the sum; adding bit 9 after the shift by 10 is the
  // same as adding 512 before it
  function [15:0] round_saturate;
    input [22:0] sum;
    reg   [21:0] rounded;
    begin
      rounded = sum[22:1] + {21'd0, sum[0]};
      if (rounded[21] && !(&rounded[20:15])) begin
        round_saturate = 16'h8000;
      end else if (!rounded[21] && (|rounded[20:15])) begin
        round_saturate = 16'h7fff;
      end else begin
        round_saturate = rounded[15:0];
      end
    end
  endfunction

  // word tags
  reg       stage5_valid;
  reg       stage6_valid;
  reg       stage5_calibrate;
  reg [2:0] stage5_step;
  reg [2:0] stage6_step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
    end
  end

  always @(posedge clk) begin
    stage4_calibrate <= (stage3_mode != 2'd0);
    stage5_calibrate <= stage4_calibrate;
    stage4_step <= stage3_step;
    stage5_step <= stage4_step;
    stage6_step <= stage5_step;
  end

  wire midway = stage6_valid && (stage6_step == 3'd3);
  wire finish = stage6_valid && (stage6_step == 3'd7);

  // bin index, taken before the next bin replaces the hold
  reg [7:0] result_bin;

  always @(posedge clk) begin
    if (midway) begin
      result_bin <= hold_index;
    end
  end

  wire [127:0] result;

  genvar lane;
  genvar index;
  genvar part;
  generate
    if (LANES == 2) begin : g_two
      // lane l accumulates output 2l on words 0 to 3 and output 2l+1 on words 4 to 7
      for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
        wire [31:0] add_real = widen(product_real[30*lane +: 30]);
        wire [31:0] add_imag = widen(product_imag[30*lane +: 30]);
        wire [23:0] sample = hold_sample[24*(2*lane + stage5_step[2]) +: 24];
        wire [31:0] first_real = stage5_calibrate ? identity(sample[11:0]) : add_real;
        wire [31:0] first_imag = stage5_calibrate ? identity(sample[23:12]) : add_imag;
        wire        begin_sum = stage5_valid && (stage5_step[1:0] == 2'd0);

        reg  [31:0] acc_real;
        reg  [31:0] acc_imag;
        reg  [15:0] held_real;
        reg  [15:0] held_imag;

        always @(posedge clk) begin
          if (begin_sum) begin
            acc_real <= first_real;
            acc_imag <= first_imag;
          end else if (stage5_valid && !stage5_calibrate) begin
            acc_real <= acc_real + add_real;
            acc_imag <= acc_imag + add_imag;
          end
        end

        always @(posedge clk) begin
          if (midway) begin
            held_real <= round_saturate(acc_real[31:9]);
            held_imag <= round_saturate(acc_imag[31:9]);
          end
        end

        assign result[64*lane +: 32] = {held_imag, held_real};
        assign result[64*lane+32 +: 32] = {round_saturate(acc_imag[31:9]), round_saturate(acc_real[31:9])};
      end
    end else begin : g_three
      // word k holds coefficients 3k to 3k+2, coefficient c belongs to output c / 4
      wire start = stage5_valid && (stage5_step == 3'd0);

      for (part = 0; part < 2; part = part + 1) begin : g_part
        wire [89:0]  products = part ? product_imag : product_real;
        wire [31:0]  lane0 = widen(products[29:0]);
        wire [31:0]  lane1 = widen(products[59:30]);
        wire [31:0]  lane2 = widen(products[89:60]);
        wire [31:0]  first_pair = lane0 + lane1;
        wire [31:0]  second_pair = lane1 + lane2;
        wire [31:0]  all_lanes = first_pair + lane2;
        reg  [127:0] shares;

        always @* begin
          shares = 128'd0;
          case (stage5_step)
            3'd0: shares[31:0] = all_lanes;
            3'd1: shares[63:0] = {second_pair, lane0};
            3'd2: shares[95:32] = {lane2, first_pair};
            3'd3: shares[95:64] = all_lanes;
            3'd4: shares[127:96] = all_lanes;
            3'd5: shares[127:96] = lane0;
            default: shares = 128'd0;
          endcase
        end

        for (index = 0; index < 4; index = index + 1) begin : g_output
          wire [31:0] share = shares[32*index +: 32];
          wire [11:0] sample = hold_sample[24*index+12*part +: 12];
          reg  [31:0] acc;

          always @(posedge clk) begin
            if (start && stage5_calibrate) begin
              acc <= identity(sample);
            end else if (start) begin
              acc <= share;
            end else if (stage5_valid && !stage5_calibrate) begin
              acc <= acc + share;
            end
          end

          assign result[32*index+16*part +: 16] = round_saturate(acc[31:9]);
        end
      end
    end
  endgenerate

  // output register, clocked for a result and the edge that clears it
  wire output_clk;

  clock_gate u_output_gate (
      .clk        (clk),
      .enable     (finish | out_valid | reset_open),
      .test_enable(test_mode),
      .gated_clk  (output_clk)
  );

  always @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_bin <= 8'd0;
      out_data <= 128'd0;
    end else begin
      out_valid <= finish;
      out_bin <= finish ? result_bin : 8'd0;
      out_data <= finish ? result : 128'd0;
    end
  end

endmodule
