module ahb_slave (
  input  wire        clk,
  input  wire        gated_clk,
  input  wire        rst_n,
  output wire        gate_enable,
  input  wire        hsel,
  input  wire [15:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output reg  [31:0] hrdata,
  output wire        hreadyout,
  output reg         hresp,
  output reg         irq,
  output wire        ctrl_cal,
  output wire        ctrl_hold,
  output reg         start,
  output reg  [1:0]  start_kind,
  output reg         start_write,
  output reg  [11:0] start_addr,
  input  wire        resp_valid,
  input  wire        resp_err,
  input  wire [31:0] resp_rdata,
  input  wire        core_ready,
  input  wire [8:0]  status_core,
  input  wire [19:0] fail
);

  localparam [1:0] KIND_CMD = 2'd0;
  localparam [1:0] KIND_MATRIX = 2'd1;
  localparam [1:0] KIND_DUMP = 2'd2;

  localparam [1:0] STATE_READY = 2'd0;
  localparam [1:0] STATE_ERROR = 2'd1;
  localparam [1:0] STATE_ERROR_END = 2'd2;
  localparam [1:0] STATE_CORE = 2'd3;

  localparam [2:0] REG_CTRL = 3'd0;
  localparam [2:0] REG_STATUS = 3'd1;
  localparam [2:0] REG_CMD = 3'd2;
  localparam [2:0] REG_CLEAR = 3'd3;
  localparam [2:0] REG_BIST_FAIL = 3'd4;

  localparam [31:0] CMD_BIST_START = 32'h0000_0004;

  // address phase decode
  wire       transfer = hsel & hready & htrans[1];
  wire [1:0] region = haddr[15:14];
  wire [2:0] reg_index = haddr[4:2];
  wire       word_ok = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  wire       reg_ok = (haddr[13:5] == 9'd0) & (reg_index <= REG_BIST_FAIL);
  wire       in_regs = region == 2'd0;
  wire       in_matrix = region == 2'd1;
  wire       in_dump = region == 2'd2;
  wire       read_only = (reg_index == REG_STATUS) | (reg_index == REG_BIST_FAIL);

  wire bad_address = (region == 2'd3) | (in_regs & ~reg_ok);
  wire bad_write = hwrite & (in_dump | (in_regs & read_only));
  wire refused = ~word_ok | bad_address | bad_write;
  wire to_core = in_matrix | in_dump | (in_regs & hwrite & (reg_index == REG_CMD));

  reg [1:0] state;
  reg       ready_out;
  reg       write_ctrl;
  reg       write_clear;
  reg       bist_command;
  reg [4:0] ctrl;
  reg       cal_restart;
  reg       bist_aborted;
  reg       bist_end;
  reg       bist_armed;
  reg       ready_seen;
  reg       done_seen;

  wire ready_for_transfer = (state == STATE_READY) | (state == STATE_ERROR_END);
  wire accepted = ready_for_transfer & transfer;

  // register values as they are after this edge, so that a read right
  // behind a write returns the new value
  wire [4:0] ctrl_next = write_ctrl ? hwdata[4:0] : ctrl;
  wire       core_reset = ready_seen & ~core_ready;
  wire       bist_done_rise = status_core[6] & ~done_seen;
  wire       start_ok = (state == STATE_CORE) & core_ready & resp_valid & ~resp_err;

  reg cal_restart_next;
  reg bist_aborted_next;
  reg bist_armed_next;
  reg bist_end_next;

  always @(*) begin
    cal_restart_next = cal_restart;
    if (core_reset & ctrl[0]) begin
      cal_restart_next = 1'b1;
    end else if (write_clear & hwdata[10]) begin
      cal_restart_next = 1'b0;
    end

    bist_aborted_next = bist_aborted;
    if (core_reset & bist_armed) begin
      bist_aborted_next = 1'b1;
    end else if (write_clear & hwdata[11]) begin
      bist_aborted_next = 1'b0;
    end

    bist_end_next = bist_end;
    if (bist_armed & bist_done_rise & ~core_reset) begin
      bist_end_next = 1'b1;
    end else if (write_clear & hwdata[12]) begin
      bist_end_next = 1'b0;
    end

    bist_armed_next = bist_armed;
    if (core_reset | bist_done_rise) begin
      bist_armed_next = 1'b0;
    end else if (start_ok & bist_command) begin
      bist_armed_next = 1'b1;
    end
  end

  wire [31:0] status_word = {19'd0, bist_end_next, bist_aborted_next, cal_restart_next,
                             status_core[8:7], core_ready, status_core[6:0]};

  // interrupt terms
  wire irq_dump = ctrl[2] & status_core[4];
  wire irq_bist = ctrl[3] & (bist_end | bist_aborted);
  wire irq_error = ctrl[4] & (status_core[7] | status_core[8] | cal_restart);

  reg [31:0] read_word;

  always @(*) begin
    case (reg_index)
      REG_CTRL: read_word = {27'd0, ctrl_next};
      REG_STATUS: read_word = status_word;
      REG_BIST_FAIL: read_word = {12'd0, fail};
      default: read_word = 32'd0;
    endcase
  end

  // the transfer registers' clock runs for an address phase and until the
  // cycle after ahb_hreadyout returns high, so data phases, wait states and
  // both ERROR cycles get their edges; status tracking stays ungated
  assign gate_enable = transfer | (state != STATE_READY) | write_ctrl | write_clear | start | hresp;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 5'd0;
    end else begin
      ctrl <= ctrl_next;
    end
  end

  // status registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_restart <= 1'b0;
      bist_aborted <= 1'b0;
      bist_armed <= 1'b0;
      bist_end <= 1'b0;
      ready_seen <= 1'b0;
      done_seen <= 1'b0;
      irq <= 1'b0;
    end else begin
      cal_restart <= cal_restart_next;
      bist_aborted <= bist_aborted_next;
      bist_armed <= bist_armed_next;
      bist_end <= bist_end_next;
      ready_seen <= core_ready;
      done_seen <= status_core[6];
      irq <= irq_dump | irq_bist | irq_error;
    end
  end

  assign ctrl_cal = ctrl[0];
  assign ctrl_hold = ctrl[1];

  // the core access remembers whether it starts MBIST
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_command <= 1'b0;
    end else if (start) begin
      bist_command <= (start_kind == KIND_CMD) & (hwdata == CMD_BIST_START);
    end
  end

  assign hreadyout = ready_out;

  // transfer control
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_READY;
      ready_out <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      write_ctrl <= 1'b0;
      write_clear <= 1'b0;
      start <= 1'b0;
      start_kind <= KIND_CMD;
      start_write <= 1'b0;
      start_addr <= 12'd0;
    end else begin
      write_ctrl <= 1'b0;
      write_clear <= 1'b0;
      start <= 1'b0;

      case (state)
        STATE_ERROR: begin
          state <= STATE_ERROR_END;
          ready_out <= 1'b1;
        end

        STATE_CORE: begin
          if (!core_ready | (resp_valid & resp_err)) begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
          end else if (resp_valid) begin
            state <= STATE_READY;
            ready_out <= 1'b1;
            hrdata <= resp_rdata;
          end
        end

        default: begin
          state <= STATE_READY;
          ready_out <= 1'b1;
          hresp <= 1'b0;
          if (accepted) begin
            if (refused | (to_core & ~core_ready)) begin
              state <= STATE_ERROR;
              ready_out <= 1'b0;
              hresp <= 1'b1;
            end else if (to_core) begin
              state <= STATE_CORE;
              ready_out <= 1'b0;
              start <= 1'b1;
              start_kind <= in_matrix ? KIND_MATRIX : (in_dump ? KIND_DUMP : KIND_CMD);
              start_write <= hwrite;
              start_addr <= haddr[13:2];
            end else if (hwrite) begin
              write_ctrl <= reg_index == REG_CTRL;
              write_clear <= reg_index == REG_CLEAR;
            end else begin
              hrdata <= read_word;
            end
          end
        end
      endcase
    end
  end

endmodule
