module sct_top (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // sample link
  input  logic         smp_valid,
  input  logic [191:0] smp_data,

  // decisions from the joint detector
  input  logic         dec_valid,
  input  logic         dec_last,
  input  logic [63:0]  dec_data,
  output logic         dec_ready,

  // taps to the joint detector
  output logic         tap_valid,
  output logic         tap_last,
  output logic [127:0] tap_data,
  input  logic         tap_ready,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
