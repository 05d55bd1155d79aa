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

  logic         core_rst_n_sync;

  logic         fifo_valid;
  logic         fifo_slot;
  logic [191:0] fifo_data;
  logic         link_ok;

  logic         cfg_run;
  logic         cfg_freeze;
  logic [7:0]   cfg_thresh;
  logic [3:0]   cfg_cov_shift;
  logic [15:0]  cfg_dir_floor;
  logic [15:0]  cfg_scramble;
  logic [127:0] cfg_midamble;
  logic         cfg_synced;

  logic         evt_short;
  logic         evt_long;
  logic         evt_stale;
  logic         evt_late;
  logic         evt_overflow;
  logic         evt_missed;
  logic         evt_overrun;
  logic [15:0]  slot_mid;
  logic [15:0]  slot_ref;

  logic         joined;
  logic         chip_seen;
  logic         chip_seen_slot;

  logic         chip_valid;
  logic [10:0]  chip_addr;
  logic [31:0]  chip_code;
  logic         chip_acc;
  logic         chip_first;
  logic         chip_last;
  logic [4:0]   chip_pass;
  logic         chip_kind;

  logic         run_start;
  logic         run_kind;
  logic [15:0]  run_slot;
  logic [15:0]  run_mask;
  logic         record_done;

  logic         vec_valid;
  logic [255:0] vec_data;
  logic         vec_last;
  logic         vec_ready;

  logic         cov_done;
  logic         sweep_done;
  logic         dir_sweep_done;
  logic         cov_rd_req;
  logic [9:0]   cov_rd_entry;
  logic [47:0]  cov_rd_data;

  logic         dir_valid;
  logic [127:0] dir_data;
  logic         dir_ready;
  logic         dir_done;
  logic [15:0]  dir_mask;
  logic         dir_busy;

  // per-partition buses
  logic [3:0]       part_smp_valid;
  logic [3:0]       part_smp_slot;
  logic [3:0][47:0] part_smp_data;
  logic [3:0]       part_chip_valid;
  logic [3:0][10:0] part_chip_addr;
  logic [3:0][31:0] part_chip_code;
  logic [3:0]       part_chip_acc;
  logic [3:0]       part_chip_first;
  logic [3:0]       part_chip_last;
  logic [3:0][4:0]  part_chip_pass;
  logic [3:0]       part_chip_kind;
  logic [3:0][7:0]  part_cfg_thresh;
  logic [3:0]       part_est_valid;
  logic [3:0]       part_est_last;
  logic [3:0][47:0] part_est_data;
  logic [3:0]       part_est_ready;
  logic [3:0]       part_busy;
  logic [3:0]       part_overrun;

  // core reset
  sct_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_sync)
  );

  // sample link
  sct_link_fifo u_link_fifo (
    .link_clk(link_clk),
    .link_rst_n_raw(link_rst_n),
    .core_clk(core_clk),
    .core_rst_n_raw(core_rst_n),
    .core_rst_n(core_rst_n_sync),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .out_valid(fifo_valid),
    .out_slot(fifo_slot),
    .out_data(fifo_data),
    .overflow_event(evt_overflow),
    .link_ok(link_ok)
  );

  sct_sample_dist u_sample_dist (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .in_valid(fifo_valid),
    .in_slot(fifo_slot),
    .in_data(fifo_data),
    .cfg_run(cfg_run),
    .cfg_synced(cfg_synced),
    .sweep_done(sweep_done),
    .link_ok(link_ok),
    .joined(joined),
    .chip_seen(chip_seen),
    .chip_seen_slot(chip_seen_slot),
    .chip_valid(chip_valid),
    .chip_addr(chip_addr),
    .chip_code(chip_code),
    .chip_acc(chip_acc),
    .chip_first(chip_first),
    .chip_last(chip_last),
    .chip_pass(chip_pass),
    .chip_kind(chip_kind),
    .cfg_thresh(cfg_thresh),
    .part_smp_valid(part_smp_valid),
    .part_smp_slot(part_smp_slot),
    .part_smp_data(part_smp_data),
    .part_chip_valid(part_chip_valid),
    .part_chip_addr(part_chip_addr),
    .part_chip_code(part_chip_code),
    .part_chip_acc(part_chip_acc),
    .part_chip_first(part_chip_first),
    .part_chip_last(part_chip_last),
    .part_chip_pass(part_chip_pass),
    .part_chip_kind(part_chip_kind),
    .part_cfg_thresh(part_cfg_thresh)
  );

  // decisions, scheduling and code chips
  sct_code_gen u_code_gen (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .chip_seen(chip_seen),
    .chip_seen_slot(chip_seen_slot),
    .joined(joined),
    .dec_valid(dec_valid),
    .dec_last(dec_last),
    .dec_data(dec_data),
    .dec_ready(dec_ready),
    .cfg_scramble(cfg_scramble),
    .cfg_midamble(cfg_midamble),
    .record_done(record_done),
    .chip_valid(chip_valid),
    .chip_addr(chip_addr),
    .chip_code(chip_code),
    .chip_acc(chip_acc),
    .chip_first(chip_first),
    .chip_last(chip_last),
    .chip_pass(chip_pass),
    .chip_kind(chip_kind),
    .run_start(run_start),
    .run_kind(run_kind),
    .run_slot(run_slot),
    .run_mask(run_mask),
    .evt_short(evt_short),
    .evt_long(evt_long),
    .evt_stale(evt_stale),
    .evt_late(evt_late),
    .evt_missed(evt_missed),
    .slot_mid(slot_mid),
    .slot_ref(slot_ref)
  );

  // partitions, one antenna pair each
  sct_partition u_part0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync),
    .smp_valid(part_smp_valid[0]),
    .smp_slot(part_smp_slot[0]),
    .smp_data(part_smp_data[0]),
    .chip_valid(part_chip_valid[0]),
    .chip_addr(part_chip_addr[0]),
    .chip_code(part_chip_code[0]),
    .chip_acc(part_chip_acc[0]),
    .chip_first(part_chip_first[0]),
    .chip_last(part_chip_last[0]),
    .chip_pass(part_chip_pass[0]),
    .chip_kind(part_chip_kind[0]),
    .cfg_thresh(part_cfg_thresh[0]),
    .est_valid(part_est_valid[0]),
    .est_last(part_est_last[0]),
    .est_data(part_est_data[0]),
    .est_ready(part_est_ready[0]),
    .sts_busy(part_busy[0]),
    .sts_overrun(part_overrun[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2:0]),
    .scan_out(scan_out[2:0])
  );

  sct_partition u_part1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync),
    .smp_valid(part_smp_valid[1]),
    .smp_slot(part_smp_slot[1]),
    .smp_data(part_smp_data[1]),
    .chip_valid(part_chip_valid[1]),
    .chip_addr(part_chip_addr[1]),
    .chip_code(part_chip_code[1]),
    .chip_acc(part_chip_acc[1]),
    .chip_first(part_chip_first[1]),
    .chip_last(part_chip_last[1]),
    .chip_pass(part_chip_pass[1]),
    .chip_kind(part_chip_kind[1]),
    .cfg_thresh(part_cfg_thresh[1]),
    .est_valid(part_est_valid[1]),
    .est_last(part_est_last[1]),
    .est_data(part_est_data[1]),
    .est_ready(part_est_ready[1]),
    .sts_busy(part_busy[1]),
    .sts_overrun(part_overrun[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:3]),
    .scan_out(scan_out[5:3])
  );

  sct_partition u_part2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync),
    .smp_valid(part_smp_valid[2]),
    .smp_slot(part_smp_slot[2]),
    .smp_data(part_smp_data[2]),
    .chip_valid(part_chip_valid[2]),
    .chip_addr(part_chip_addr[2]),
    .chip_code(part_chip_code[2]),
    .chip_acc(part_chip_acc[2]),
    .chip_first(part_chip_first[2]),
    .chip_last(part_chip_last[2]),
    .chip_pass(part_chip_pass[2]),
    .chip_kind(part_chip_kind[2]),
    .cfg_thresh(part_cfg_thresh[2]),
    .est_valid(part_est_valid[2]),
    .est_last(part_est_last[2]),
    .est_data(part_est_data[2]),
    .est_ready(part_est_ready[2]),
    .sts_busy(part_busy[2]),
    .sts_overrun(part_overrun[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[8:6]),
    .scan_out(scan_out[8:6])
  );

  sct_partition u_part3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync),
    .smp_valid(part_smp_valid[3]),
    .smp_slot(part_smp_slot[3]),
    .smp_data(part_smp_data[3]),
    .chip_valid(part_chip_valid[3]),
    .chip_addr(part_chip_addr[3]),
    .chip_code(part_chip_code[3]),
    .chip_acc(part_chip_acc[3]),
    .chip_first(part_chip_first[3]),
    .chip_last(part_chip_last[3]),
    .chip_pass(part_chip_pass[3]),
    .chip_kind(part_chip_kind[3]),
    .cfg_thresh(part_cfg_thresh[3]),
    .est_valid(part_est_valid[3]),
    .est_last(part_est_last[3]),
    .est_data(part_est_data[3]),
    .est_ready(part_est_ready[3]),
    .sts_busy(part_busy[3]),
    .sts_overrun(part_overrun[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:9]),
    .scan_out(scan_out[11:9])
  );

  assign evt_overrun = |part_overrun;

  // estimates to records and covariances
  sct_chan_out u_chan_out (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .est_valid(part_est_valid),
    .est_last(part_est_last),
    .est_data(part_est_data),
    .est_ready(part_est_ready),
    .vec_valid(vec_valid),
    .vec_data(vec_data),
    .vec_last(vec_last),
    .vec_ready(vec_ready),
    .run_start(run_start),
    .run_kind(run_kind),
    .run_slot(run_slot),
    .run_mask(run_mask),
    .dir_valid(dir_valid),
    .dir_data(dir_data),
    .dir_ready(dir_ready),
    .dir_mask(dir_mask),
    .dir_done(dir_done),
    .tap_valid(tap_valid),
    .tap_last(tap_last),
    .tap_data(tap_data),
    .tap_ready(tap_ready),
    .record_done(record_done)
  );

  sct_cov_update u_cov_update (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .vec_valid(vec_valid),
    .vec_data(vec_data),
    .vec_last(vec_last),
    .vec_ready(vec_ready),
    .run_start(run_start),
    .run_kind(run_kind),
    .run_mask(run_mask),
    .cfg_cov_shift(cfg_cov_shift),
    .cov_done(cov_done),
    .dir_sweep_done(dir_sweep_done),
    .sweep_done(sweep_done),
    .rd_req(cov_rd_req),
    .rd_entry(cov_rd_entry),
    .rd_data(cov_rd_data),
    .dir_busy(dir_busy)
  );

  sct_dir_track u_dir_track (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .start(cov_done),
    .cfg_dir_floor(cfg_dir_floor),
    .cfg_freeze(cfg_freeze),
    .rd_req(cov_rd_req),
    .rd_entry(cov_rd_entry),
    .rd_data(cov_rd_data),
    .dir_valid(dir_valid),
    .dir_data(dir_data),
    .dir_ready(dir_ready),
    .dir_done(dir_done),
    .dir_mask(dir_mask),
    .dir_sweep_done(dir_sweep_done),
    .busy(dir_busy)
  );

  // fabric slave, register file and bridge
  sct_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn_raw(hresetn),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync),
    .core_rst_n_raw(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .cfg_run(cfg_run),
    .cfg_freeze(cfg_freeze),
    .cfg_thresh(cfg_thresh),
    .cfg_cov_shift(cfg_cov_shift),
    .cfg_dir_floor(cfg_dir_floor),
    .cfg_scramble(cfg_scramble),
    .cfg_midamble(cfg_midamble),
    .cfg_synced(cfg_synced),
    .evt_short(evt_short),
    .evt_long(evt_long),
    .evt_stale(evt_stale),
    .evt_late(evt_late),
    .evt_overflow(evt_overflow),
    .evt_missed(evt_missed),
    .evt_overrun(evt_overrun),
    .sts_joined(joined),
    .sts_busy(part_busy),
    .slot_mid(slot_mid),
    .slot_ref(slot_ref)
  );

  // the top's own chains are stitched after placement
  assign scan_out[15:12] = 4'b0000;

endmodule
