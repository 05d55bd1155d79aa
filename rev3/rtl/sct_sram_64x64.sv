module sct_sram_64x64 (
  input  logic          clk,
  input  logic          input_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          req,
  input  logic          write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic          req_fall;
  logic          write_fall;
  logic [5:0]  addr_fall;
  logic [63:0] wdata_fall;
  logic [63:0] macro_dout;
  logic          read_pending;
  logic          rdata_clk;

  // Inputs are launched on the falling edge for half a period of hold into the macro.
  // They need no reset, since req is low during reset and is copied at the first falling edge.
  // They take the unit's gated clock, on whose rising edges alone the inputs change, so a
  // falling edge is skipped only where the inputs are unchanged. The macro keeps clk.
  always_ff @(negedge input_clk) begin
    req_fall <= req;
    write_fall <= write;
    addr_fall <= addr;
    wdata_fall <= wdata;
  end

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(req_fall),
    .A_WEN(write_fall),
    .A_REN(~write_fall),
    .A_ADDR(addr_fall),
    .A_DIN(wdata_fall),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

  // read data captured at the macro's pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= req_fall & ~write_fall;
    end
  end

  sct_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (read_pending) begin
      rdata <= macro_dout;
    end
  end

endmodule
