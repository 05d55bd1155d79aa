module sct_ahb_slave (
  input  logic         hclk,
  input  logic         hresetn_raw,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_rst_n_raw,
  input  logic         test_mode,
  input  logic         scan_en,

  // AHB-Lite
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

  // configuration copy, core domain
  output logic         cfg_run,
  output logic         cfg_freeze,
  output logic [7:0]   cfg_thresh,
  output logic [3:0]   cfg_cov_shift,
  output logic [15:0]  cfg_dir_floor,
  output logic [15:0]  cfg_scramble,
  output logic [127:0] cfg_midamble,
  output logic         cfg_synced,

  // status, core domain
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

  localparam logic [31:0] BLOCK_ID = 32'h5343_5403;
  localparam logic [15:0] CONFIG_WORDS = 16'h0F7E;

  localparam logic [1:0] OP_CONFIG = 2'd0;
  localparam logic [1:0] OP_SYNCED = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_WRITE = 2'd3;

  // resets
  logic fabric_rst_n;
  logic core_ok;
  logic core_up;

  sct_reset_sync u_fabric_rst (
    .clk      (hclk),
    .rst_n_in (hresetn_raw),
    .test_mode(test_mode),
    .rst_n_out(fabric_rst_n)
  );

  sct_reset_sync u_core_rst (
    .clk      (hclk),
    .rst_n_in (core_rst_n_raw),
    .test_mode(test_mode),
    .rst_n_out(core_ok)
  );

  // The bus state machine samples the core reset as a level, so the reset copy passes one more synchroniser to lose its asynchronous assertion.
  sct_sync #(.RESET_VALUE(1'b1)) u_core_up (
    .clk  (hclk),
    .rst_n(fabric_rst_n),
    .d    (core_ok),
    .q    (core_up)
  );

  // The bridge opens on a copy that resets low: opened on the reset value, it could close again and drop a transfer that the core half has already taken.
  logic core_open;

  sct_sync u_core_open (
    .clk  (hclk),
    .rst_n(fabric_rst_n),
    .d    (core_ok),
    .q    (core_open)
  );

  // address phase
  logic accept;
  logic size_ok;
  logic addr_config;
  logic addr_core;

  assign accept = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_ok = ahb_hsize == 3'd2;
  assign addr_config = ahb_haddr[11:6] == 6'd0;
  assign addr_core = ahb_haddr[11:3] == 9'h008;

  // data phase
  logic       data_read;
  logic       data_write;
  logic       data_config;
  logic       data_core;
  logic [3:0] data_index;

  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      data_read <= 1'b0;
      data_write <= 1'b0;
      data_config <= 1'b0;
      data_core <= 1'b0;
      data_index <= '0;
    end else if (ahb_hready) begin
      data_read <= accept & size_ok & ~ahb_hwrite;
      data_write <= accept & size_ok & ahb_hwrite;
      data_config <= addr_config;
      data_core <= addr_core;
      data_index <= ahb_haddr[5:2];
    end
  end

  // response
  // ready and error together code the states: 10 ready, 00 waiting for the core, 01 and 11 the two error cycles.
  logic ready;
  logic error;
  logic waiting;
  logic core_done;

  assign waiting = ~ready & ~error;

  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      ready <= 1'b1;
      error <= 1'b0;
    end else if (waiting) begin
      if (core_done) begin
        ready <= 1'b1;
      end else if (!core_up) begin
        error <= 1'b1;
      end
    end else if (!ready) begin
      ready <= 1'b1;
    end else if (accept && (!size_ok || (addr_core && !core_up))) begin
      ready <= 1'b0;
      error <= 1'b1;
    end else if (accept && addr_core) begin
      ready <= 1'b0;
      error <= 1'b0;
    end else begin
      error <= 1'b0;
    end
  end

  assign ahb_hreadyout = ready;
  assign ahb_hresp = error;

  // register file
  logic        ctrl_run;
  logic        ctrl_freeze;
  logic [7:0]  thresh;
  logic [3:0]  cov_shift;
  logic [15:0] dir_floor;
  logic [15:0] scramble;
  logic [6:0]  irq_enable;
  logic [31:0] midamble [4];
  logic [15:0] written;

  always_comb begin
    written = '0;
    if (data_write && data_config) begin
      written[data_index] = 1'b1;
    end
    written = written & CONFIG_WORDS;
  end

  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      ctrl_run <= 1'b0;
      ctrl_freeze <= 1'b0;
      thresh <= 8'h20;
      cov_shift <= 4'd3;
      irq_enable <= '0;
    end else begin
      if (written[1]) begin
        ctrl_run <= ahb_hwdata[0];
        ctrl_freeze <= ahb_hwdata[1];
      end
      if (written[2]) begin
        thresh <= ahb_hwdata[7:0];
      end
      if (written[3]) begin
        cov_shift <= ahb_hwdata[3:0];
      end
      if (written[6]) begin
        irq_enable <= ahb_hwdata[6:0];
      end
    end
  end

  // The gates stay open in reset, so that a simulation whose reset shows no falling edge still loads the reset values.
  logic floor_clk;
  logic scramble_clk;

  sct_clock_gate u_floor_gate (
    .clk        (hclk),
    .enable     (written[4] | ~fabric_rst_n),
    .test_enable(scan_en),
    .gated_clk  (floor_clk)
  );

  always_ff @(posedge floor_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      dir_floor <= 16'h0100;
    end else begin
      dir_floor <= ahb_hwdata[15:0];
    end
  end

  sct_clock_gate u_scramble_gate (
    .clk        (hclk),
    .enable     (written[5] | ~fabric_rst_n),
    .test_enable(scan_en),
    .gated_clk  (scramble_clk)
  );

  always_ff @(posedge scramble_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      scramble <= '0;
    end else begin
      scramble <= ahb_hwdata[15:0];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_midamble
    logic        midamble_clk;
    logic [31:0] word;

    sct_clock_gate u_gate (
      .clk        (hclk),
      .enable     (written[8+i] | ~fabric_rst_n),
      .test_enable(scan_en),
      .gated_clk  (midamble_clk)
    );

    always_ff @(posedge midamble_clk or negedge fabric_rst_n) begin
      if (!fabric_rst_n) begin
        word <= '0;
      end else begin
        word <= ahb_hwdata;
      end
    end

    assign midamble[i] = word;
  end

  // configuration words by index
  function automatic logic [31:0] config_value(input logic [3:0] word_index);
    case (word_index)
      4'd0: config_value = BLOCK_ID;
      4'd1: config_value = {30'd0, ctrl_freeze, ctrl_run};
      4'd2: config_value = {24'd0, thresh};
      4'd3: config_value = {28'd0, cov_shift};
      4'd4: config_value = {16'd0, dir_floor};
      4'd5: config_value = {16'd0, scramble};
      4'd6: config_value = {25'd0, irq_enable};
      4'd8: config_value = midamble[0];
      4'd9: config_value = midamble[1];
      4'd10: config_value = midamble[2];
      4'd11: config_value = midamble[3];
      default: config_value = '0;
    endcase
  endfunction

  // bridge, fabric half
  logic        bridge_req;
  logic [37:0] bridge_word;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        irq_level;
  logic        ack_sync;
  logic        bridge_idle;
  logic [15:0] dirty;
  logic [3:0]  pick;
  logic        sync_pending;
  logic        access_sent;
  logic        bridge_open;
  logic [3:0]  last_sent;
  logic        launch;
  logic [37:0] launch_word;

  sct_sync u_ack_sync (
    .clk  (hclk),
    .rst_n(fabric_rst_n),
    .d    (bridge_ack),
    .q    (ack_sync)
  );

  assign bridge_idle = ~bridge_req & ~ack_sync;
  assign core_done = bridge_req & ack_sync & access_sent;
  assign launch = bridge_open & core_up & bridge_idle & (|dirty | sync_pending | (waiting & ~access_sent));

  // copies go first, in turn from the word after the last one sent, so that a word written
  // again and again cannot hold back the others
  always_comb begin
    pick = last_sent;
    for (int step = 15; step >= 1; step--) begin
      if (dirty[4'(last_sent + 4'(step))]) begin
        pick = 4'(last_sent + 4'(step));
      end
    end
  end

  always_comb begin
    if (|dirty) begin
      launch_word = {OP_CONFIG, pick, config_value(pick)};
    end else if (sync_pending) begin
      launch_word = {OP_SYNCED, 36'd0};
    end else begin
      launch_word = {data_write ? OP_WRITE : OP_READ, data_index, ahb_hwdata};
    end
  end

  // The core reset clears this half through core_open, at an hclk edge, so that core_done and the
  // launch never move between edges while ready and the response gate sample them.
  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      bridge_open <= 1'b0;
      bridge_req <= 1'b0;
      dirty <= CONFIG_WORDS;
      sync_pending <= 1'b1;
      access_sent <= 1'b0;
      last_sent <= 4'd15;
    end else if (!bridge_open) begin
      bridge_open <= core_open;
      bridge_req <= 1'b0;
      dirty <= CONFIG_WORDS;
      sync_pending <= 1'b1;
      access_sent <= 1'b0;
      last_sent <= 4'd15;
    end else begin
      bridge_open <= core_open;

      if (launch) begin
        bridge_req <= 1'b1;
      end else if (ack_sync) begin
        bridge_req <= 1'b0;
      end

      if (launch && |dirty) begin
        dirty <= (dirty & ~(16'd1 << pick)) | written;
        last_sent <= pick;
      end else begin
        dirty <= dirty | written;
      end

      if (launch && !(|dirty)) begin
        sync_pending <= 1'b0;
      end

      if (launch && !(|dirty) && !sync_pending) begin
        access_sent <= 1'b1;
      end else if (core_done || (waiting && !core_up)) begin
        access_sent <= 1'b0;
      end
    end
  end

  // The word is held from launch until the next launch, which comes only after the acknowledge has dropped.
  logic word_clk;

  sct_clock_gate u_word_gate (
    .clk        (hclk),
    .enable     (launch),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    bridge_word <= launch_word;
  end

  // read data
  logic        response_clk;
  logic [31:0] response;

  sct_clock_gate u_response_gate (
    .clk        (hclk),
    .enable     (core_done),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response <= bridge_rdata;
  end

  always_comb begin
    ahb_hrdata = '0;
    if (data_read && ready && !error) begin
      if (data_core) begin
        ahb_hrdata = response;
      end else if (data_config) begin
        ahb_hrdata = config_value(data_index);
      end
    end
  end

  // interrupt
  sct_sync u_irq_sync (
    .clk  (hclk),
    .rst_n(fabric_rst_n),
    .d    (irq_level),
    .q    (ahb_irq)
  );

  // core half
  sct_reg_bridge u_bridge (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hresetn_raw  (hresetn_raw),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .bridge_req   (bridge_req),
    .bridge_word  (bridge_word),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata),
    .irq_level    (irq_level),
    .cfg_run      (cfg_run),
    .cfg_freeze   (cfg_freeze),
    .cfg_thresh   (cfg_thresh),
    .cfg_cov_shift(cfg_cov_shift),
    .cfg_dir_floor(cfg_dir_floor),
    .cfg_scramble (cfg_scramble),
    .cfg_midamble (cfg_midamble),
    .cfg_synced   (cfg_synced),
    .evt_short    (evt_short),
    .evt_long     (evt_long),
    .evt_stale    (evt_stale),
    .evt_late     (evt_late),
    .evt_overflow (evt_overflow),
    .evt_missed   (evt_missed),
    .evt_overrun  (evt_overrun),
    .sts_joined   (sts_joined),
    .sts_busy     (sts_busy),
    .slot_mid     (slot_mid),
    .slot_ref     (slot_ref)
  );

`ifndef SYNTHESIS
  // a register starts unknown: checks begin only after a reset has been seen
  logic checks_on = 1'b0;

  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  // core_done moves only at a rising hclk edge, but for the fabric reset, which clears ready with it
  realtime hclk_edge = 0.0;

  always @(posedge hclk) hclk_edge = $realtime;

  always @(core_done) begin
    if (checks_on && fabric_rst_n) begin
      a_done_at_edge: assert ($realtime == hclk_edge);
    end
  end

  // A written word is sent within ten transfers of up to ten cycles: the one under way and the
  // nine other words go first. copy_wait counts the edges since its oldest write not yet sent.
  int copy_wait [16];

  always @(posedge hclk) begin
    for (int i = 0; i < 16; i++) begin
      if (!checks_on || !fabric_rst_n || !bridge_open) begin
        copy_wait[i] = 0;
      end else begin
        if (copy_wait[i] > 0 && launch && |dirty && pick == 4'(i)) begin
          copy_wait[i] = 0;
        end else if (copy_wait[i] > 0 && copy_wait[i] <= 100) begin
          copy_wait[i]++;
          a_copy_sent: assert (copy_wait[i] <= 100);
        end
        if (written[i] && copy_wait[i] == 0) begin
          copy_wait[i] = 1;
        end
      end
    end
  end
`endif

endmodule
