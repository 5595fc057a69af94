module bist_local #(
    parameter LANES = 3
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                test_mode,
    input  wire                reset_open,
    input  wire                bist_en,
    input  wire                bist_valid,
    input  wire                bist_write,
    input  wire [8:0]          bist_addr,
    input  wire                bist_data,
    input  wire                bist_clear,
    input  wire [32*LANES-1:0] matrix_capture,
    input  wire [31:0]         cov0_capture,
    input  wire [31:0]         cov1_capture,
    output wire [LANES-2:0]    matrix_bist_en,
    output reg  [LANES-2:0]    matrix_bist_men,
    output wire [LANES-2:0]    matrix_bist_wen,
    output wire [LANES-2:0]    matrix_bist_ren,
    output wire [9*LANES-10:0] matrix_bist_addr,
    output wire [LANES-2:0]    matrix_bist_data,
    output wire                cov0_bist_en,
    output wire                cov0_bist_write,
    output wire                cov0_bist_read,
    output wire [8:0]          cov0_bist_addr,
    output wire                cov0_bist_data,
    output wire                cov1_bist_en,
    output wire                cov1_bist_write,
    output wire                cov1_bist_read,
    output wire [8:0]          cov1_bist_addr,
    output wire                cov1_bist_data,
    output wire [LANES:0]      bist_check,
    output reg  [LANES:0]      bist_fail
);

  // macro order: the 64-bit matrix macro, the 32-bit one at three lanes, cov0, cov1
  localparam MACROS = LANES + 1;
  localparam MATRIX_MACROS = LANES - 1;
  localparam COV0 = LANES - 1;
  localparam COV1 = LANES;

  // port registers
  reg       port_en;
  reg       port_valid;
  reg       port_write;
  reg [8:0] port_addr;
  reg       port_data;
  reg       port_clear;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en <= 1'b0;
      port_valid <= 1'b0;
      port_clear <= 1'b0;
    end else begin
      port_en <= bist_en;
      port_valid <= bist_valid;
      port_clear <= bist_clear;
    end
  end

  always @(posedge clk) begin
    port_write <= bist_write;
    port_addr <= bist_addr;
    port_data <= bist_data;
  end

  // everything behind the port registers is clocked from a command until
  // its results are held
  wire             command_clk;
  reg [MACROS-1:0] stage_en;
  reg [MACROS-1:0] stage_write;
  reg [MACROS-1:0] stage_read;
  reg [MACROS-1:0] check_access;
  reg [MACROS-1:0] check_compare;
  wire             command_busy = port_en | port_valid | port_clear | (|stage_en) | (|matrix_bist_men) | (|stage_write)
                                  | (|stage_read) | (|check_access) | (|check_compare);

  clock_gate u_command_gate (
      .clk        (clk),
      .enable     (command_busy | reset_open),
      .test_enable(test_mode),
      .gated_clk  (command_clk)
  );

  // stage beside each macro
  // synthesis must keep the copies apart, each is placed at its own macro
  reg [MACROS-1:0]   stage_data;
  reg [9*MACROS-1:0] stage_addr;

  always @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_en <= {MACROS{1'b0}};
      matrix_bist_men <= {MATRIX_MACROS{1'b0}};
      stage_write <= {MACROS{1'b0}};
      stage_read <= {MACROS{1'b0}};
    end else begin
      stage_en <= {MACROS{port_en}};
      matrix_bist_men <= {MATRIX_MACROS{port_valid}};
      stage_write <= {MACROS{port_valid & port_write}};
      stage_read <= {MACROS{port_valid & ~port_write}};
    end
  end

  always @(posedge command_clk) begin
    stage_data <= {MACROS{port_data}};
    stage_addr <= {MACROS{port_addr}};
  end

  assign matrix_bist_en = stage_en[MATRIX_MACROS-1:0];
  assign matrix_bist_wen = stage_write[MATRIX_MACROS-1:0];
  assign matrix_bist_ren = stage_read[MATRIX_MACROS-1:0];
  assign matrix_bist_addr = stage_addr[9*MATRIX_MACROS-1:0];
  assign matrix_bist_data = stage_data[MATRIX_MACROS-1:0];

  assign cov0_bist_en = stage_en[COV0];
  assign cov0_bist_write = stage_write[COV0];
  assign cov0_bist_read = stage_read[COV0];
  assign cov0_bist_addr = stage_addr[9*COV0 +: 9];
  assign cov0_bist_data = stage_data[COV0];

  assign cov1_bist_en = stage_en[COV1];
  assign cov1_bist_write = stage_write[COV1];
  assign cov1_bist_read = stage_read[COV1];
  assign cov1_bist_addr = stage_addr[9*COV1 +: 9];
  assign cov1_bist_data = stage_data[COV1];

  // expected value follows the read to the capture register
  reg [MACROS-1:0] expected_access;
  reg [MACROS-1:0] expected_compare;

  always @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_access <= {MACROS{1'b0}};
      check_compare <= {MACROS{1'b0}};
    end else begin
      check_access <= stage_read;
      check_compare <= check_access;
    end
  end

  always @(posedge command_clk) begin
    expected_access <= stage_data;
    expected_compare <= expected_access;
  end

  // comparators and sticky flags
  wire [MACROS-1:0] mismatch;

  assign mismatch[0] = check_compare[0] && (matrix_capture[63:0] != {64{expected_compare[0]}});

  genvar macro;
  generate
    for (macro = 1; macro < MATRIX_MACROS; macro = macro + 1) begin : g_narrow
      assign mismatch[macro] = check_compare[macro] && (matrix_capture[32*macro+32 +: 32] != {32{expected_compare[macro]}});
    end
  endgenerate

  assign mismatch[COV0] = check_compare[COV0] && (cov0_capture != {32{expected_compare[COV0]}});
  assign mismatch[COV1] = check_compare[COV1] && (cov1_capture != {32{expected_compare[COV1]}});

  // the capture rows open on the edge after each BIST read
  assign bist_check = check_access;

  always @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= {MACROS{1'b0}};
    end else begin
      bist_fail <= (bist_fail & ~{MACROS{port_clear}}) | mismatch;
    end
  end

endmodule
