module sct_delay_line (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            shift,
  input  logic [47:0]     word_in,
  output logic [7:0][47:0] taps
);

  logic line_clk;

  sct_clock_gate u_line_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  // newest word at tap 0
  always_ff @(posedge line_clk) begin
    taps <= {taps[6:0], word_in};
  end

endmodule
