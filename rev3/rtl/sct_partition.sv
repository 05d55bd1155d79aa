module sct_partition
  import sct_pkg::*;
(
  // clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // chips of the antenna pair
  input  logic        smp_valid,
  input  logic        smp_slot,
  input  logic [47:0] smp_data,

  // code chip broadcast
  input  logic        chip_valid,
  input  logic [10:0] chip_addr,
  input  logic [31:0] chip_code,
  input  logic        chip_acc,
  input  logic        chip_first,
  input  logic        chip_last,
  input  logic [4:0]  chip_pass,
  input  logic        chip_kind,

  // configuration
  input  logic [7:0]  cfg_thresh,

  // estimates
  output logic        est_valid,
  output logic        est_last,
  output logic [47:0] est_data,
  input  logic        est_ready,

  // status
  output logic        sts_busy,
  output logic        sts_overrun,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  logic        smp_valid_q;
  logic        smp_slot_q;
  logic [47:0] smp_data_q;
  logic        chip_valid_q;
  logic [10:0] chip_addr_q;
  logic [31:0] chip_code_q;
  logic        chip_acc_q;
  logic        chip_first_q;
  logic        chip_last_q;
  logic [4:0]  chip_pass_q;
  logic        chip_kind_q;
  logic [7:0]  cfg_thresh_q;
  logic        smp_clk;
  logic        chip_clk;

  logic [2:0]       ring_req;
  logic [2:0]       ring_req_next;
  logic [2:0]       ring_write;
  logic [2:0][8:0]  ring_addr;
  logic [47:0]      ring_wdata;
  logic [2:0][47:0] ring_rdata;
  logic             ring_word_valid;
  logic [47:0]      ring_word;

  logic [7:0][47:0] line_taps;
  logic [1:0][7:0][23:0] antenna_taps;

  logic                  run_begin;
  logic                  run_kind;
  logic [7:0]            run_thresh;
  logic                  lane_acc;
  logic                  lane_first;
  logic [31:0]           lane_code;
  logic [LANES-1:0][2:0] lane_delay;
  logic [LANES-1:0][3:0] lane_user;
  logic [LANES-1:0]      lane_active;
  logic                  hold_enable;
  logic                  hold_load;
  logic                  dump_valid;
  logic [7:0]            dump_row;
  logic [2*LANES:0][47:0] hold_chain;
  logic                  lane_open;
  logic                  lane_clk;

  logic        power_valid;
  logic [7:0]  power_row;
  logic [48:0] power_word;

  logic        store_req;
  logic        store_req_next;
  logic        store_write;
  logic [7:0]  store_addr;
  logic [48:0] store_wdata;
  logic [48:0] store_rdata;
  logic        est_done;

  logic [3:0]  unused_inputs;

  // input registers at the pins
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_valid_q <= 1'b0;
      smp_slot_q <= 1'b0;
      chip_valid_q <= 1'b0;
      chip_acc_q <= 1'b0;
      chip_first_q <= 1'b0;
      chip_last_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_slot_q <= smp_slot;
      chip_valid_q <= chip_valid;
      chip_acc_q <= chip_acc;
      chip_first_q <= chip_first;
      chip_last_q <= chip_last;
    end
  end

  // The data buses load only with their valid, since the top changes them only then. The
  // chip gate is also open in reset, where the top clears chip_pass and chip_kind.
  sct_clock_gate u_smp_gate (
    .clk(core_clk),
    .enable(smp_valid),
    .test_enable(scan_en),
    .gated_clk(smp_clk)
  );

  sct_clock_gate u_chip_gate (
    .clk(core_clk),
    .enable(chip_valid | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk(chip_clk)
  );

  always_ff @(posedge smp_clk) begin
    smp_data_q <= smp_data;
  end

  always_ff @(posedge chip_clk) begin
    chip_addr_q <= chip_addr;
    chip_code_q <= chip_code;
    chip_pass_q <= chip_pass;
    chip_kind_q <= chip_kind;
  end

  always_ff @(posedge core_clk) begin
    cfg_thresh_q <= cfg_thresh;
  end

  // sample ring
  sct_ring u_ring (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid_q),
    .smp_slot(smp_slot_q),
    .smp_data(smp_data_q),
    .read_valid(chip_valid_q),
    .read_addr(chip_addr_q),
    .bank_req(ring_req),
    .bank_req_next(ring_req_next),
    .bank_write(ring_write),
    .bank_addr(ring_addr),
    .bank_wdata(ring_wdata),
    .bank_rdata(ring_rdata),
    .word_valid(ring_word_valid),
    .word(ring_word),
    .overrun(sts_overrun)
  );

  sct_sram_512x64 u_ring0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_next(ring_req_next[0]),
    .req(ring_req[0]),
    .write(ring_write[0]),
    .addr(ring_addr[0]),
    .wdata(ring_wdata),
    .rdata(ring_rdata[0])
  );

  sct_sram_512x64 u_ring1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_next(ring_req_next[1]),
    .req(ring_req[1]),
    .write(ring_write[1]),
    .addr(ring_addr[1]),
    .wdata(ring_wdata),
    .rdata(ring_rdata[1])
  );

  sct_sram_512x64 u_ring2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_next(ring_req_next[2]),
    .req(ring_req[2]),
    .write(ring_write[2]),
    .addr(ring_addr[2]),
    .wdata(ring_wdata),
    .rdata(ring_rdata[2])
  );

  // delay line
  sct_delay_line u_delay_line (
    .clk(core_clk),
    .scan_en(scan_en),
    .shift(ring_word_valid),
    .word_in(ring_word),
    .taps(line_taps)
  );

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      antenna_taps[0][d] = line_taps[d][23:0];
      antenna_taps[1][d] = line_taps[d][47:24];
    end
  end

  // pass control
  sct_part_ctrl u_ctrl (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .chip_valid(chip_valid_q),
    .chip_acc(chip_acc_q),
    .chip_first(chip_first_q),
    .chip_last(chip_last_q),
    .chip_code(chip_code_q),
    .chip_pass(chip_pass_q),
    .chip_kind(chip_kind_q),
    .cfg_thresh(cfg_thresh_q),
    .est_done(est_done),
    .run_begin(run_begin),
    .run_kind(run_kind),
    .run_thresh(run_thresh),
    .lane_acc(lane_acc),
    .lane_first(lane_first),
    .lane_code(lane_code),
    .lane_delay(lane_delay),
    .lane_user(lane_user),
    .lane_active(lane_active),
    .hold_enable(hold_enable),
    .hold_load(hold_load),
    .dump_valid(dump_valid),
    .dump_row(dump_row),
    .sts_busy(sts_busy)
  );

  // lane gate, open in the cycle after a read word, a lane update, an accumulate
  // or a first flag, and while the hold chain shifts; a lane update comes with
  // ring_word_valid, since both follow chip_valid four cycles late
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_open <= 1'b0;
    end else begin
      lane_open <= ring_word_valid | lane_acc | lane_first;
    end
  end

  sct_clock_gate u_lane_gate (
    .clk(core_clk),
    .enable(lane_open | hold_enable | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // lanes, chained pair by pair for the dump
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar a = 0; a < 2; a++) begin : g_antenna
      sct_lane u_lane (
        .clk(lane_clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .samples(antenna_taps[a]),
        .code(lane_code),
        .delay(lane_delay[l]),
        .user(lane_user[l]),
        .active(lane_active[l]),
        .acc(lane_acc),
        .first(lane_first),
        .hold_enable(hold_enable),
        .hold_load(hold_load),
        .shift_in(hold_chain[2*l + a + 1]),
        .hold(hold_chain[2*l + a])
      );
    end
  end

  assign hold_chain[2*LANES] = '0;

  // power and threshold
  sct_tap_power u_tap_power (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(dump_valid),
    .in_shift(hold_enable),
    .in_row(dump_row),
    .in_word(hold_chain[0]),
    .run_begin(run_begin),
    .run_kind(run_kind),
    .run_thresh(run_thresh),
    .out_valid(power_valid),
    .out_row(power_row),
    .out_word(power_word)
  );

  // tap store and estimate stream
  sct_tap_store u_tap_store (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .run_begin(run_begin),
    .store_valid(power_valid),
    .store_row(power_row),
    .store_word(power_word),
    .mem_req(store_req),
    .mem_req_next(store_req_next),
    .mem_write(store_write),
    .mem_addr(store_addr),
    .mem_wdata(store_wdata),
    .mem_rdata(store_rdata),
    .est_ready(est_ready),
    .est_valid(est_valid),
    .est_last(est_last),
    .est_data(est_data),
    .est_done(est_done)
  );

  sct_sram_256x64 u_tapstore (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_next(store_req_next),
    .req(store_req),
    .write(store_write),
    .addr(store_addr),
    .wdata(store_wdata),
    .rdata(store_rdata)
  );

  // scan chains are stitched after placement
  assign scan_out = 3'b000;
  assign unused_inputs = {test_mode, scan_in};

endmodule
