module rst_ctrl (
  input  wire core_clk,
  input  wire fab_clk,
  input  wire test_mode,
  input  wire core_rst_n,
  input  wire fab_rst_n,
  output wire core_rst_sync_n,
  output wire core_rst_fab_n,
  output wire fab_reset_n
);

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // the core reset as the fabric half of the host bridge takes it: it
  // clears the request toggle and the ready level that lets it move
  // together with the core half's own state, and is released on fab_clk
  reset_sync u_core_reset_fab (
    .clk        (fab_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_fab_n)
  );

  // the bus master's system releases fab_rst_n on a fab_clk edge, as
  // AHB-Lite requires of HRESETn, so the fabric domain takes it as timed
  // there; a synchronizer would hold the slave two cycles past the master
  // and lose its first transfer
  assign fab_reset_n = fab_rst_n;

endmodule
