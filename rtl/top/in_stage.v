module in_stage (
  input  wire         clk,
  input  wire         gated_clk,
  input  wire         rst_n,
  input  wire         in_valid,
  input  wire [103:0] in_data,
  output reg          in_ready,
  input  wire         hold,
  input  wire         bist_start,
  input  wire         bist_busy,
  input  wire         seq_clear,
  input  wire [1:0]   zero_mode,
  input  wire [1:0]   pass_mode,
  output wire         accept,
  output wire         index_zero,
  output wire         index_last,
  output wire [3:0]   deal,
  output wire [3:0]   corr_deal,
  output wire [3:0]   lane_read,
  output reg  [3:0]   bin_valid,
  output wire [7:0]   bin_index,
  output reg  [1:0]   bin_mode,
  output wire [95:0]  bin_sample,
  output reg          empty,
  output reg          seq_err,
  output wire         gate_enable
);

  localparam [1:0] MODE_CORRECTION = 2'd0;
  localparam [2:0] BUSY_CYCLES = 3'd7;
  localparam [2:0] LAST_READ_COUNT = 3'd3;
  localparam [3:0] FLIGHT_CYCLES = 4'd15;

  wire [7:0] index = in_data[103:96];
  wire [1:0] part = in_data[97:96];

  assign accept = in_valid & in_ready;
  assign index_zero = index == 8'd0;
  assign index_last = index == 8'd255;

  wire [1:0] mode_next = index_zero ? zero_mode : pass_mode;

  // busy tracking and deal
  wire [3:0] free;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_part
      reg [2:0] busy_count;
      reg       busy_correction;

      assign free[p] = busy_count == 3'd0;
      assign deal[p] = accept & (part == p) & free[p];
      assign corr_deal[p] = deal[p] & (mode_next == MODE_CORRECTION);
      assign lane_read[p] = busy_correction & (busy_count >= LAST_READ_COUNT);

      // a bin dealt at edge n occupies its partition at edges n to n + 7 and
      // its matrix store at n + 2 to n + 7, which an access sent at edge m
      // meets at m + 2 while the count is 3 or more
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          busy_count <= 3'd0;
          busy_correction <= 1'b0;
        end else if (deal[p]) begin
          busy_count <= BUSY_CYCLES;
          busy_correction <= mode_next == MODE_CORRECTION;
        end else if (!free[p]) begin
          busy_count <= busy_count - 3'd1;
        end
      end
    end
  endgenerate

  wire dropped = accept & ~free[part];

  // the stage's clock runs for a transfer and while a deal valid is set
  assign gate_enable = accept | (bin_valid != 4'd0);

  // input port register, also the launch register to the partitions
  reg [103:0] data;

  always @(posedge gated_clk) begin
    if (accept) begin
      data <= in_data;
    end
  end

  assign bin_index = data[103:96];
  assign bin_sample = data[95:0];

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 4'd0;
      bin_mode <= MODE_CORRECTION;
    end else begin
      bin_valid <= deal;
      if (accept) begin
        bin_mode <= mode_next;
      end
    end
  end

  // the hold and cal synchronizers restart with this reset and read 0 until
  // their second edge, so the port stays closed until both carry CTRL again
  reg [1:0] settle;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // ready is low in the cycle after every transfer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= settle[1] & ~hold & ~accept & ~bist_start & ~bist_busy;
    end
  end

  // sequence check
  reg [7:0] last_index;
  reg       checked;
  wire      out_of_order = checked & (index != last_index + 8'd1);

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_index <= 8'd0;
      checked <= 1'b0;
    end else if (accept) begin
      last_index <= index;
      checked <= 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_err <= 1'b0;
    end else begin
      if (accept & (out_of_order | dropped)) begin
        seq_err <= 1'b1;
      end else if (seq_clear) begin
        seq_err <= 1'b0;
      end
    end
  end

  // results still to come
  reg [3:0] flight_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_count <= 4'd0;
      empty <= 1'b1;
    end else if (deal != 4'd0) begin
      flight_count <= FLIGHT_CYCLES;
      empty <= 1'b0;
    end else if (flight_count != 4'd0) begin
      flight_count <= flight_count - 4'd1;
      empty <= flight_count == 4'd1;
    end
  end

endmodule
