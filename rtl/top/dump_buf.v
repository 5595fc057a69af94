module dump_buf (
  input  wire        clk,
  input  wire        gated_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        dump_window,
  input  wire        bist_busy,
  output wire        gate_enable,
  input  wire        dump_valid,
  input  wire [8:0]  dump_addr,
  input  wire [63:0] dump_data,
  input  wire        rd_valid,
  input  wire [8:0]  rd_addr,
  output reg  [63:0] rdata,
  input  wire        bist_en,
  input  wire        bist_valid,
  input  wire        bist_write,
  input  wire [8:0]  bist_addr,
  input  wire        bist_data,
  input  wire        bist_clear,
  output reg         fail
);

  // the registers' clock runs through a dump pass, a host read until its
  // capture row has loaded, and MBIST, and one cycle more so that every
  // memory enable is low before it stops; the macro's own clock runs
  // always, so those enables must never stay high behind a closed gate
  reg [1:0] read_pending;
  reg       trailing;
  wire      active = dump_window | bist_busy | rd_valid | (read_pending != 2'd0);

  assign gate_enable = active | trailing;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 2'd0;
      trailing <= 1'b0;
    end else begin
      read_pending <= {read_pending[0], rd_valid};
      trailing <= active;
    end
  end

  // functional port registers beside the macro
  reg       men;
  reg       wen;
  reg       ren;
  reg [8:0] addr;
  reg [63:0] din;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
    end else begin
      men <= dump_valid | rd_valid;
      wen <= dump_valid;
      ren <= ~dump_valid & rd_valid;
    end
  end

  always @(posedge gated_clk) begin
    if (dump_valid) begin
      addr <= dump_addr;
      din <= dump_data;
    end else if (rd_valid) begin
      addr <= rd_addr;
    end
  end

  // bist command, port stage then macro stage as in the partition
  reg       port_en;
  reg       port_valid;
  reg       port_write;
  reg [8:0] port_addr;
  reg       port_data;
  reg       port_clear;
  reg       macro_en;
  reg       macro_men;
  reg       macro_wen;
  reg       macro_ren;
  reg [8:0] macro_addr;
  reg       macro_data;
  reg       macro_clear;
  reg       check_read;
  reg       check_compare;
  reg       expect_read;
  reg       expect_compare;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en <= 1'b0;
      port_valid <= 1'b0;
      port_write <= 1'b0;
      port_addr <= 9'd0;
      port_data <= 1'b0;
      port_clear <= 1'b0;
      macro_en <= 1'b0;
      macro_men <= 1'b0;
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
      macro_addr <= 9'd0;
      macro_data <= 1'b0;
      macro_clear <= 1'b0;
      check_read <= 1'b0;
      check_compare <= 1'b0;
      expect_read <= 1'b0;
      expect_compare <= 1'b0;
    end else begin
      port_en <= bist_en;
      port_valid <= bist_valid;
      port_write <= bist_write;
      port_addr <= bist_addr;
      port_data <= bist_data;
      port_clear <= bist_clear;
      macro_en <= port_en;
      macro_men <= port_valid;
      macro_wen <= port_valid & port_write;
      macro_ren <= port_valid & ~port_write;
      macro_addr <= port_addr;
      macro_data <= port_data;
      macro_clear <= port_clear;
      check_read <= macro_ren;
      expect_read <= macro_data;
      check_compare <= check_read;
      expect_compare <= expect_read;
    end
  end

  // The macro is clocked on every cycle, so its BIST port may take over only
  // with both memory enables low at the macro's edges on either side.
  wire memory_enables = (men | macro_men) & ~test_mode;

  bist_switch_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    $changed(macro_en) |-> !memory_enables && !$past(memory_enables));

  // memory
  wire [63:0] dout;

  sram_1p_512x64 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din),
    .bm        ({64{1'b1}}),
    .dout      (dout),
    .bist_en   (macro_en),
    .bist_men  (macro_men),
    .bist_wen  (macro_wen),
    .bist_ren  (macro_ren),
    .bist_addr (macro_addr),
    .bist_din  ({64{macro_data}}),
    .bist_bm   ({64{1'b1}})
  );

  // read capture straight from the macro on every edge of the gated clock,
  // shared by host reads and the march; an enable here would put a mux,
  // selected partly by the march, on the read path
  always @(posedge gated_clk) begin
    rdata <= dout;
  end

  // compare against the solid background
  wire mismatch = check_compare & (rdata != {64{expect_compare}});

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (macro_clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
