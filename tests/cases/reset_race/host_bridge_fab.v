// rtl/top/host_bridge_fab.v of release 1.7 (3aa1a24), whose registers split
// when a reset is asserted within a setup time of a fabric edge
module host_bridge_fab (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        core_rst_n,
  input  wire        start,
  input  wire [1:0]  start_kind,
  input  wire        start_write,
  input  wire [11:0] start_addr,
  input  wire [31:0] start_wdata,
  output reg         resp_valid,
  output reg         resp_err,
  output reg  [31:0] resp_rdata,
  output wire        core_ready,
  output reg         req_toggle,
  output reg  [1:0]  req_kind,
  output reg         req_write,
  output reg  [11:0] req_addr,
  output reg  [31:0] req_wdata,
  input  wire        ack_toggle,
  input  wire        core_resp_err,
  input  wire [31:0] core_resp_rdata,
  input  wire        core_ready_core,
  input  wire [8:0]  status_core,
  input  wire [19:0] fail_core,
  output wire [8:0]  status,
  output wire [19:0] fail
);

  // rst_n is the fabric reset. core_rst_n is the core reset, asserted
  // asynchronously and released on this clock: it clears the request toggle
  // and this half's copies of the core half's handshake levels in the same
  // instant as the core half clears their sources, and the fabric reset
  // leaves all three alone, so neither reset moves a toggle or a level that
  // the other half still holds.

  // core status levels
  genvar i;
  generate
    for (i = 0; i < 9; i = i + 1) begin : g_status
      sync_2ff u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_core[i]),
        .q     (status[i])
      );
    end

    for (i = 0; i < 20; i = i + 1) begin : g_fail
      sync_2ff u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fail_core[i]),
        .q     (fail[i])
      );
    end
  endgenerate

  // handshake levels from the core half
  wire ready_sync;
  wire ack_sync;

  sync_2ff u_ready_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (core_ready_core),
    .q     (ready_sync)
  );

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // the status synchronizers refill in the two cycles after the fabric reset
  reg [1:0] settle;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // a request that the core half has not answered; after a fabric reset it
  // may be one that this half no longer waits for, whose answer is dropped
  reg  pending;
  wire busy = req_toggle ^ ack_sync;

  assign core_ready = settle[1] & ready_sync & (pending | ~busy);

  wire issue = start & core_ready & ~pending;

  // the slave starts a core access only while core_ready is high, so the
  // fields never change under a request that the core half has not
  // answered; their enable reads no register of the core reset, so that
  // synthesis can gate them
  always @(posedge clk) begin
    if (start & ~pending) begin
      req_kind <= start_kind;
      req_write <= start_write;
      req_addr <= start_addr;
      req_wdata <= start_wdata;
    end
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_toggle <= 1'b0;
    end else if (issue) begin
      req_toggle <= ~req_toggle;
    end
  end

  // a core reset ends the wait with no answer; the slave answers ERROR on
  // the fall of core_ready
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      resp_valid <= 1'b0;
      resp_err <= 1'b0;
      resp_rdata <= 32'd0;
    end else begin
      resp_valid <= 1'b0;
      if (issue) begin
        pending <= 1'b1;
      end else if (pending & ~ready_sync) begin
        pending <= 1'b0;
      end else if (pending & ~busy) begin
        pending <= 1'b0;
        resp_valid <= 1'b1;
        resp_err <= core_resp_err;
        resp_rdata <= core_resp_rdata;
      end
    end
  end

endmodule
