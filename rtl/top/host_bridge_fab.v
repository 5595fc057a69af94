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
  output wire        resp_err,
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
  // asynchronously and released on this clock. It clears only the request
  // toggle and the ready copy that lets it move, together with the core
  // half's own state. Every register on the fabric reset reads the core half
  // and the request toggle through synchronizers, so neither reset's
  // assertion reaches a register of the other through logic.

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

  // handshake as the transfer state sees it
  wire ready_sync;
  wire req_sync;
  wire ack_sync;

  sync_2ff u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready_core),
    .q     (ready_sync)
  );

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // the error flag runs free as a level, so the slave reads it a cycle after
  // the answer is taken and sees the ERROR that a core reset sets before the
  // acknowledge toggle that the same reset moves
  sync_2ff u_err_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_resp_err),
    .q     (resp_err)
  );

  // a request that the core half has not answered; after a fabric reset it
  // may be one that this half no longer waits for, whose answer is dropped
  reg  pending;
  reg  issued;
  reg  ack_seen;
  wire busy = req_sync ^ ack_sync;
  wire answered = ack_sync ^ ack_seen;

  // the synchronizers refill together in the two cycles after a fabric
  // reset, and ready_sync keeps core_ready low until they have
  assign core_ready = ready_sync & (pending | ~busy);

  wire issue = start & core_ready & ~pending;

  // the slave starts a core access only while core_ready is high, so the
  // fields never change under a request that the core half has not
  // answered
  always @(posedge clk) begin
    if (start & ~pending) begin
      req_kind <= start_kind;
      req_write <= start_write;
      req_addr <= start_addr;
      req_wdata <= start_wdata;
    end
  end

  // the toggle moves a cycle after the fields load, so a fabric reset at
  // either edge leaves no request or the whole new one. It moves only while
  // the core half has been ready since the last core reset, so a request
  // made before this half has seen that reset is never taken.
  wire ready_core;

  sync_2ff u_ready_core_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (core_ready_core),
    .q     (ready_core)
  );

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_toggle <= 1'b0;
    end else if (issued & ready_core) begin
      req_toggle <= ~req_toggle;
    end
  end

  // a core reset ends the wait with no answer; the slave answers ERROR on
  // the fall of core_ready
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      issued <= 1'b0;
      ack_seen <= 1'b0;
      resp_valid <= 1'b0;
      resp_rdata <= 32'd0;
    end else begin
      issued <= issue;
      ack_seen <= ack_sync;
      resp_valid <= 1'b0;
      if (issue) begin
        pending <= 1'b1;
      end else if (pending & ~ready_sync) begin
        pending <= 1'b0;
      end else if (pending & answered) begin
        pending <= 1'b0;
        resp_valid <= 1'b1;
        resp_rdata <= core_resp_rdata;
      end
    end
  end

endmodule
