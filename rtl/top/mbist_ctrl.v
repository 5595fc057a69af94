module mbist_ctrl (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        command_decode,
  output wire        gate_enable,
  input  wire        start,
  input  wire        empty,
  input  wire [15:0] corr_fail,
  input  wire [3:0]  dump_fail,
  output reg         busy,
  output reg         done,
  output reg  [19:0] fail,
  output reg         bist_en,
  output reg         bist_valid,
  output reg         bist_write,
  output reg  [8:0]  bist_addr,
  output reg         bist_data,
  output reg         bist_clear
);

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_DRAIN = 3'd1;
  localparam [2:0] STATE_PREPARE = 3'd2;
  localparam [2:0] STATE_ENTER = 3'd3;
  localparam [2:0] STATE_MARCH = 3'd4;
  localparam [2:0] STATE_LEAVE = 3'd5;
  localparam [2:0] STATE_SETTLE = 3'd6;
  localparam [2:0] STATE_FLUSH = 3'd7;

  // the last compare lands in a partition's sticky flag 5 cycles after the
  // command leaves here. The flags are sampled 4 cycles before done rises,
  // so that done and the fail bits, synchronized apart, never disagree.
  localparam [3:0] FLUSH_CYCLES = 4'd8;
  localparam [3:0] SAMPLE_COUNT = 4'd4;

  localparam [8:0] ADDR_LAST = 9'd511;

  // the controller's clock runs while the host bridge decodes a command,
  // which may start it, and from start until done, plus one cycle
  reg trailing;

  assign gate_enable = command_decode | busy | trailing;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailing <= 1'b0;
    end else begin
      trailing <= busy;
    end
  end

  reg [2:0] state;
  reg [2:0] element;
  reg       phase;
  reg [8:0] addr;
  reg [3:0] flush_count;

  // march C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  wire single_op = (element == 3'd0) | (element == 3'd5);
  wire op_write = (element == 3'd0) | phase;
  wire read_data = (element == 3'd2) | (element == 3'd4);
  wire write_data = (element == 3'd1) | (element == 3'd3);
  wire op_data = op_write ? write_data : read_data;
  wire going_down = (element == 3'd3) | (element == 3'd4);
  wire addr_end = going_down ? (addr == 9'd0) : (addr == ADDR_LAST);
  wire op_end = single_op | phase;
  wire next_down = (element == 3'd2) | (element == 3'd3);

  // corr_fail holds four flags per partition, bit 5p + 4 is the dump buffer
  wire [19:0] fail_map = {dump_fail[3], corr_fail[15:12],
                          dump_fail[2], corr_fail[11:8],
                          dump_fail[1], corr_fail[7:4],
                          dump_fail[0], corr_fail[3:0]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 20'd0;
      element <= 3'd0;
      phase <= 1'b0;
      addr <= 9'd0;
      flush_count <= 4'd0;
      bist_en <= 1'b0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_valid <= 1'b0;
      bist_clear <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_DRAIN;
            busy <= 1'b1;
            done <= 1'b0;
            fail <= 20'd0;
          end
        end

        STATE_DRAIN: begin
          if (empty) begin
            state <= STATE_PREPARE;
            bist_clear <= 1'b1;
          end
        end

        // memory enables stay low for a cycle on each side of bist_en
        STATE_PREPARE: begin
          state <= STATE_ENTER;
          bist_en <= 1'b1;
          element <= 3'd0;
          phase <= 1'b0;
          addr <= 9'd0;
        end

        STATE_ENTER: begin
          state <= STATE_MARCH;
        end

        STATE_MARCH: begin
          bist_valid <= 1'b1;
          bist_write <= op_write;
          bist_addr <= addr;
          bist_data <= op_data;

          if (!op_end) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!addr_end) begin
              addr <= going_down ? addr - 9'd1 : addr + 9'd1;
            end else if (element == 3'd5) begin
              state <= STATE_LEAVE;
            end else begin
              element <= element + 3'd1;
              addr <= next_down ? ADDR_LAST : 9'd0;
            end
          end
        end

        STATE_LEAVE: begin
          state <= STATE_SETTLE;
        end

        STATE_SETTLE: begin
          state <= STATE_FLUSH;
          bist_en <= 1'b0;
          flush_count <= FLUSH_CYCLES;
        end

        default: begin
          if (flush_count == SAMPLE_COUNT) begin
            fail <= fail_map;
          end
          if (flush_count != 4'd0) begin
            flush_count <= flush_count - 4'd1;
          end else begin
            state <= STATE_IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
