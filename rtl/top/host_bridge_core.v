module host_bridge_core (
  input  wire         clk,
  input  wire         gated_clk,
  input  wire         rst_n,
  output wire         gate_enable,
  output wire         command_decode,
  input  wire         req_toggle,
  input  wire [1:0]   req_kind,
  input  wire         req_write,
  input  wire [11:0]  req_addr,
  input  wire [31:0]  req_wdata,
  output reg          ack_toggle,
  output reg          resp_err,
  output reg  [31:0]  resp_rdata,
  output reg          core_ready,
  input  wire         ctrl_cal,
  input  wire         ctrl_hold,
  output wire         cal_req,
  output wire         hold_req,
  input  wire         cal_active,
  input  wire         in_ready,
  input  wire         empty,
  input  wire [3:0]   lane_read,
  input  wire [3:0]   corr_deal,
  input  wire         bist_busy,
  input  wire         dump_busy,
  input  wire         grid_refused,
  output wire         cmd_grid_step,
  output wire         cmd_dump_clear,
  output wire         cmd_bist_start,
  output wire         cmd_seq_clear,
  output wire         cmd_overrun_clear,
  output reg  [3:0]   hst_valid,
  output reg          hst_write,
  output reg  [9:0]   hst_addr,
  output reg  [31:0]  hst_wdata,
  input  wire [127:0] hst_rdata,
  output reg  [3:0]   host_wake,
  output reg  [3:0]   dump_rd_valid,
  output reg  [8:0]   dump_rd_addr,
  input  wire [255:0] dump_rdata
);

  localparam [1:0] KIND_CMD = 2'd0;
  localparam [1:0] KIND_MATRIX = 2'd1;
  localparam [1:0] KIND_DUMP = 2'd2;

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_DECODE = 3'd1;
  localparam [2:0] STATE_ISSUE = 3'd2;
  localparam [2:0] STATE_MATRIX_WAIT = 3'd3;
  localparam [2:0] STATE_DUMP_WAIT = 3'd4;

  // partition read data is sampled 5 cycles after hst_valid, the dump
  // buffer's 4 cycles after the read request
  localparam [2:0] MATRIX_CYCLES = 3'd4;
  localparam [2:0] DUMP_CYCLES = 3'd3;
  localparam [2:0] READY_CYCLES = 3'd7;

  // crossings into the core; the fabric reset does not reach this half,
  // and the core reset clears the request toggle at its source as it
  // clears req_seen and ack_toggle here
  wire req_sync;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  sync_2ff u_cal_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_cal),
    .q     (cal_req)
  );

  sync_2ff u_hold_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_hold),
    .q     (hold_req)
  );

  // request fields, stable while the request is open
  wire [1:0] part = req_addr[11:10];
  wire       dump_half = req_addr[0];
  wire [4:0] command = req_wdata[4:0];
  wire       command_bad = (req_wdata[31:5] != 27'd0) | ((command & (command - 5'd1)) != 5'd0);

  reg [2:0] state;
  reg       req_seen;
  reg [2:0] count;

  // the bridge's clock runs for a new request, through the access it starts
  // and its strobes, and while the core half is not ready
  assign gate_enable = (req_sync != req_seen) | (state != STATE_IDLE) | ~core_ready;
  assign command_decode = state == STATE_DECODE;

  // commands act at the edge that ends the decode cycle
  wire exec = (state == STATE_DECODE) & (req_kind == KIND_CMD) & ~command_bad;
  assign cmd_grid_step = exec & command[0];
  assign cmd_dump_clear = exec & command[1];
  assign cmd_bist_start = exec & command[2] & ~bist_busy;
  assign cmd_seq_clear = exec & command[3];
  assign cmd_overrun_clear = exec & command[4];

  wire command_refused = command_bad | (command[0] & grid_refused) | (command[2] & bist_busy);
  wire dump_refused = dump_busy | bist_busy;

  // a bin's matrix reads reach the macro 2 to 7 cycles after its bin_valid,
  // a host access 2 cycles after hst_valid, so a correction bin dealt now
  // or in the 5 cycles before blocks the access
  wire matrix_window = cal_active | (hold_req & ~in_ready & empty);
  wire matrix_allowed = ~bist_busy & matrix_window & ~lane_read[part] & ~corr_deal[part];

  wire [31:0] matrix_word = hst_rdata[32*part +: 32];
  wire [63:0] dump_word = dump_rdata[64*part +: 64];

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      req_seen <= 1'b0;
      ack_toggle <= 1'b0;
      resp_err <= 1'b1;
      core_ready <= 1'b0;
      count <= READY_CYCLES;
      hst_valid <= 4'd0;
      host_wake <= 4'd0;
      dump_rd_valid <= 4'd0;
    end else begin
      hst_valid <= 4'd0;
      dump_rd_valid <= 4'd0;

      case (state)
        STATE_IDLE: begin
          if (!core_ready) begin
            if (count != 3'd0) begin
              count <= count - 3'd1;
            end else begin
              core_ready <= 1'b1;
            end
          end else if (req_sync != req_seen) begin
            req_seen <= req_sync;
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          if (req_kind == KIND_MATRIX) begin
            state <= STATE_ISSUE;
            host_wake[part] <= 1'b1;
          end else if ((req_kind == KIND_DUMP) & ~dump_refused) begin
            state <= STATE_DUMP_WAIT;
            dump_rd_valid[part] <= 1'b1;
            count <= DUMP_CYCLES;
          end else begin
            state <= STATE_IDLE;
            ack_toggle <= ~ack_toggle;
            resp_err <= (req_kind != KIND_CMD) | command_refused;
          end
        end

        STATE_ISSUE: begin
          if (matrix_allowed) begin
            state <= STATE_MATRIX_WAIT;
            hst_valid[part] <= 1'b1;
            count <= MATRIX_CYCLES;
          end else begin
            state <= STATE_IDLE;
            host_wake <= 4'd0;
            ack_toggle <= ~ack_toggle;
            resp_err <= 1'b1;
          end
        end

        STATE_MATRIX_WAIT: begin
          if (count != 3'd0) begin
            count <= count - 3'd1;
          end else begin
            state <= STATE_IDLE;
            host_wake <= 4'd0;
            ack_toggle <= ~ack_toggle;
            resp_err <= 1'b0;
          end
        end

        default: begin
          if (count != 3'd0) begin
            count <= count - 3'd1;
          end else begin
            state <= STATE_IDLE;
            ack_toggle <= ~ack_toggle;
            resp_err <= 1'b0;
          end
        end
      endcase
    end
  end

  // read data has no reset, so an acknowledge that crosses just ahead of a
  // core reset is never taken with half-cleared data, and one that the reset
  // itself causes reads ERROR because resp_err resets high
  wire matrix_done = (state == STATE_MATRIX_WAIT) & (count == 3'd0);
  wire dump_done = (state == STATE_DUMP_WAIT) & (count == 3'd0);

  always @(posedge gated_clk) begin
    if ((state == STATE_DECODE) | (state == STATE_ISSUE)) begin
      resp_rdata <= 32'd0;
    end else if (matrix_done & ~req_write) begin
      resp_rdata <= matrix_word;
    end else if (dump_done) begin
      resp_rdata <= dump_half ? dump_word[63:32] : dump_word[31:0];
    end
  end

  // matrix access fields for the partitions
  always @(posedge gated_clk) begin
    if ((state == STATE_DECODE) & (req_kind == KIND_MATRIX)) begin
      hst_write <= req_write;
      hst_addr <= req_addr[9:0];
      hst_wdata <= req_wdata;
    end
  end

  always @(posedge gated_clk) begin
    if ((state == STATE_DECODE) & (req_kind == KIND_DUMP)) begin
      dump_rd_addr <= req_addr[9:1];
    end
  end

endmodule
