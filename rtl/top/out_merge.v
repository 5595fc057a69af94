module out_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         empty,
  output wire         gate_enable,
  input  wire [3:0]   out_valid,
  input  wire [31:0]  out_bin,
  input  wire [511:0] out_data,
  output reg          res_valid,
  output reg  [7:0]   res_bin,
  output reg  [127:0] res_data
);

  reg [7:0]   merged_bin;
  reg [127:0] merged_data;
  integer p;

  always @(*) begin
    merged_bin = 8'd0;
    merged_data = 128'd0;
    for (p = 0; p < 4; p = p + 1) begin
      merged_bin = merged_bin | ({8{out_valid[p]}} & out_bin[8*p +: 8]);
      merged_data = merged_data | ({128{out_valid[p]}} & out_data[128*p +: 128]);
    end
  end

  // results come only while bins are in flight, and res_valid must return
  // to zero, so the clock runs while either holds; the partitions' own
  // valid bits may not enable it
  assign gate_enable = ~empty | res_valid;

  // output port register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_bin <= 8'd0;
      res_data <= 128'd0;
    end else begin
      res_valid <= out_valid != 4'd0;
      res_bin <= merged_bin;
      res_data <= merged_data;
    end
  end

endmodule
