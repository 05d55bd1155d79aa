module sct_reg_bridge (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hresetn_raw,
  input  logic         test_mode,
  input  logic         scan_en,

  // handshake from the fabric side
  input  logic         bridge_req,
  input  logic [37:0]  bridge_word,
  output logic         bridge_ack,
  output logic [31:0]  bridge_rdata,
  output logic         irq_level,

  // configuration copy
  output logic         cfg_run,
  output logic [7:0]   cfg_thresh,
  output logic [3:0]   cfg_cov_shift,
  output logic [15:0]  cfg_dir_floor,
  output logic [15:0]  cfg_scramble,
  output logic [127:0] cfg_midamble,
  output logic         cfg_synced,

  // status
  input  logic         evt_short,
  input  logic         evt_long,
  input  logic         evt_stale,
  input  logic         evt_late,
  input  logic         evt_overflow,
  input  logic         evt_missed,
  input  logic         evt_overrun,
  input  logic         sts_joined,
  input  logic [3:0]   sts_busy,
  input  logic [15:0]  slot_mid,
  input  logic [15:0]  slot_ref
);

  localparam logic [1:0] OP_CONFIG = 2'd0;
  localparam logic [1:0] OP_SYNCED = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_WRITE = 2'd3;

  // fabric reset seen from the core
  logic fabric_ok;
  logic fabric_up;
  logic clear_n;

  sct_reset_sync u_fabric_rst (
    .clk      (core_clk),
    .rst_n_in (hresetn_raw),
    .test_mode(test_mode),
    .rst_n_out(fabric_ok)
  );

  // The fabric reset reaches the handshake one more synchroniser later, at a core edge, so that
  // take never falls between edges under the copies and the STATUS clear that it enables.
  sct_sync u_fabric_up (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (fabric_ok),
    .q    (fabric_up)
  );

  // In test mode the pin's reset stands alone, since fabric_up is then a scan flop whose shifted value
  // would clear the handshake flops in the chains.
  assign clear_n = core_rst_n & (fabric_up | test_mode);

  // handshake
  logic       req_sync;
  logic       take;
  logic [1:0] op;
  logic [3:0] index;
  logic [31:0] data;

  sct_sync u_req_sync (
    .clk  (core_clk),
    .rst_n(clear_n),
    .d    (bridge_req),
    .q    (req_sync)
  );

  always_ff @(posedge core_clk or negedge clear_n) begin
    if (!clear_n) begin
      bridge_ack <= 1'b0;
    end else begin
      bridge_ack <= req_sync;
    end
  end

  // The word is held while the request is high, so it is read directly once the request has passed the synchroniser.
  assign take = req_sync & ~bridge_ack;
  assign op = bridge_word[37:36];
  assign index = bridge_word[35:32];
  assign data = bridge_word[31:0];

  // configuration copy
  logic       config_take;
  logic [6:0] irq_enable;

  assign config_take = take && op == OP_CONFIG;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_run <= 1'b0;
      cfg_thresh <= 8'h20;
      cfg_cov_shift <= 4'd3;
      irq_enable <= '0;
    end else begin
      if (config_take && index == 4'd1) begin
        cfg_run <= data[0];
      end
      if (config_take && index == 4'd2) begin
        cfg_thresh <= data[7:0];
      end
      if (config_take && index == 4'd3) begin
        cfg_cov_shift <= data[3:0];
      end
      if (config_take && index == 4'd6) begin
        irq_enable <= data[6:0];
      end
    end
  end

  // wide copies behind clock gates, open in reset so that a reset without a falling edge in simulation still loads them
  logic floor_clk;
  logic scramble_clk;

  sct_clock_gate u_floor_gate (
    .clk        (core_clk),
    .enable     ((config_take && index == 4'd4) || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (floor_clk)
  );

  always_ff @(posedge floor_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_dir_floor <= 16'h0100;
    end else begin
      cfg_dir_floor <= data[15:0];
    end
  end

  sct_clock_gate u_scramble_gate (
    .clk        (core_clk),
    .enable     ((config_take && index == 4'd5) || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (scramble_clk)
  );

  always_ff @(posedge scramble_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_scramble <= '0;
    end else begin
      cfg_scramble <= data[15:0];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_midamble
    logic        midamble_clk;
    logic [31:0] word;

    sct_clock_gate u_gate (
      .clk        (core_clk),
      .enable     ((config_take && index == 4'(8 + i)) || !core_rst_n),
      .test_enable(scan_en),
      .gated_clk  (midamble_clk)
    );

    always_ff @(posedge midamble_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        word <= '0;
      end else begin
        word <= data;
      end
    end

    assign cfg_midamble[32*i+31:32*i] = word;
  end

  // copy complete
  always_ff @(posedge core_clk or negedge clear_n) begin
    if (!clear_n) begin
      cfg_synced <= 1'b0;
    end else if (take && op == OP_SYNCED) begin
      cfg_synced <= 1'b1;
    end
  end

  // status, where an event wins over a clear of the same bit
  logic [6:0] status;
  logic [6:0] events;
  logic [6:0] clear_mask;

  assign events = {evt_overrun, evt_missed, evt_overflow, evt_late, evt_stale, evt_long, evt_short};
  assign clear_mask = (take && op == OP_WRITE && index == 4'd0) ? data[6:0] : 7'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status <= '0;
      irq_level <= 1'b0;
    end else begin
      status <= (status & ~clear_mask) | events;
      irq_level <= cfg_synced & |(status & irq_enable);
    end
  end

  // read response, held while acknowledged
  logic rdata_clk;

  sct_clock_gate u_rdata_gate (
    .clk        (core_clk),
    .enable     (take && op == OP_READ),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (index == 4'd0) begin
      bridge_rdata <= {8'd0, sts_busy, 2'd0, cfg_synced, sts_joined, 9'd0, status};
    end else begin
      bridge_rdata <= {slot_ref, slot_mid};
    end
  end

`ifndef SYNTHESIS
  // a register starts unknown: checks begin only after a reset has been seen
  logic checks_on = 1'b0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  // take moves only at a rising core edge, but for the core reset, which clears what it enables
  realtime core_edge = 0.0;

  always @(posedge core_clk) core_edge = $realtime;

  always @(take) begin
    if (checks_on && core_rst_n) begin
      a_take_at_edge: assert ($realtime == core_edge);
    end
  end
`endif

endmodule
