module clk_ctrl (
  input  wire       core_clk,
  input  wire       fab_clk,
  input  wire       scan_clk,
  input  wire       test_mode,
  input  wire       core_rst_n,
  input  wire [3:0] deal,
  input  wire [3:0] host_wake,
  input  wire       bist_wake,
  input  wire [7:0] group_enable,
  input  wire       bus_enable,
  output wire       core_root,
  output wire       fab_root,
  output wire [3:0] corr_clk,
  output wire [7:0] group_clk,
  output wire       bus_clk
);

  localparam [3:0] RUN_CYCLES = 4'd15;
  localparam [4:0] RESET_CYCLES = 5'd16;

  // test clock select at the roots
  clock_mux u_core_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_root)
  );

  clock_mux u_fab_mux (
    .clk0    (fab_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (fab_root)
  );

  // clocks run through reset and for a while after it
  reg [4:0] reset_count;

  always @(posedge core_root or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_count <= RESET_CYCLES;
    end else if (reset_count != 5'd0) begin
      reset_count <= reset_count - 5'd1;
    end
  end

  wire reset_wake = reset_count != 5'd0;

  // one gate per partition
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_part
      reg [3:0] run_count;
      reg       gate_enable;

      // a bin dealt at edge n keeps the enable high in cycles n to n + 15,
      // so the partition sees edges n + 1 to n + 16
      always @(posedge core_root or negedge core_rst_n) begin
        if (!core_rst_n) begin
          run_count <= 4'd0;
          gate_enable <= 1'b1;
        end else begin
          if (deal[p]) begin
            run_count <= RUN_CYCLES;
          end else if (run_count != 4'd0) begin
            run_count <= run_count - 4'd1;
          end
          gate_enable <= deal[p] | (run_count != 4'd0) | host_wake[p] | bist_wake | reset_wake;
        end
      end

      clock_gate u_gate (
        .clk         (core_root),
        .enable      (gate_enable),
        .test_enable (test_mode),
        .gated_clk   (corr_clk[p])
      );
    end
  endgenerate

  // gates of the top's own register groups, beside the partition gates;
  // each enable comes from registers, or from ports and registers
  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_group
      clock_gate u_gate (
        .clk         (core_root),
        .enable      (group_enable[g]),
        .test_enable (test_mode),
        .gated_clk   (group_clk[g])
      );
    end
  endgenerate

  clock_gate u_bus_gate (
    .clk         (fab_root),
    .enable      (bus_enable),
    .test_enable (test_mode),
    .gated_clk   (bus_clk)
  );

endmodule
