module sct_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOT_CHIPS = sct_pkg::SLOT_CHIPS;
  localparam int MID_WORDS = sct_pkg::MID_RECORD_WORDS;
  localparam int REF_WORDS = sct_pkg::REFINED_RECORD_WORDS;
  localparam int DEC_WORDS = sct_pkg::DEC_WORDS;
  localparam int PASSES = (sct_pkg::PAIRS + sct_pkg::LANES - 1) / sct_pkg::LANES;

  localparam int MAX_SLOTS = 8;
  localparam int MAX_CHIPS = MAX_SLOTS * SLOT_CHIPS;
  localparam int MAX_RECORD_WORDS = MAX_SLOTS * (MID_WORDS + REF_WORDS);
  localparam int MAX_RECORDS = 2 * MAX_SLOTS;
  localparam int MAX_ARMS = 256;
  localparam int JD_DEPTH = 512;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] THRESH_ADDR = 12'h008;
  localparam logic [11:0] COV_SHIFT_ADDR = 12'h00C;
  localparam logic [11:0] DIR_FLOOR_ADDR = 12'h010;
  localparam logic [11:0] SCRAMBLE_ADDR = 12'h014;
  localparam logic [11:0] IRQ_EN_ADDR = 12'h018;
  localparam logic [11:0] MIDAMBLE_ADDR = 12'h020;
  localparam logic [11:0] STATUS_ADDR = 12'h040;
  localparam logic [11:0] SLOT_ADDR = 12'h044;
  localparam logic [31:0] ID_VALUE = 32'h5343_5401;

  localparam logic [6:0] SHORT = 7'h01;
  localparam logic [6:0] LONG = 7'h02;
  localparam logic [6:0] STALE = 7'h04;
  localparam logic [6:0] LATE = 7'h08;
  localparam logic [6:0] OVERFLOW = 7'h10;
  localparam logic [6:0] MISSED = 7'h20;
  localparam logic [6:0] OVERRUN = 7'h40;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  localparam int FULL = 0;
  localparam int TAPS = 1;
  localparam int HEADER = 2;

  localparam int PENDING = 0;
  localparam int SEEN = 1;
  localparam int CANCELLED = 2;

  localparam int REAL_SPACING = 24;

  // Reset sweep windows in core cycles from the link edge that samples a chip. The chip reaches
  // the FIFO's output register within 16 cycles, and a STATUS read started at the next hclk
  // edge crosses the bridge and back within 14.
  localparam int LINK_SWEEP = 17;
  localparam int CORE_SWEEP = 17;
  localparam int FABRIC_SWEEP = 14;


  // ports of the design
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic smp_valid = 1'b0;
  logic [191:0] smp_data = '0;
  logic dec_valid = 1'b0;
  logic dec_last = 1'b0;
  logic [63:0] dec_data = '0;
  logic dec_ready;
  logic tap_valid;
  logic tap_last;
  logic [127:0] tap_data;
  logic tap_ready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // one slave on the bus, so its own ready closes the loop
  assign ahb_hready = ahb_hreadyout;

  sct_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .dec_valid(dec_valid),
    .dec_last(dec_last),
    .dec_data(dec_data),
    .dec_ready(dec_ready),
    .tap_valid(tap_valid),
    .tap_last(tap_last),
    .tap_data(tap_data),
    .tap_ready(tap_ready),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_name = "workload";
  string case_list [$];
  int seed = 1;
  real core_period = 7.8125;
  real link_period = 32.552;
  real hclk_period = 10.0;
  real core_drive;
  real link_drive;
  real hclk_drive;
  real watchdog_us = 1000.0;
  string test_list [$];
  int errors = 0;
  longint unsigned cycle = 0;
  int unsigned rng_state = 32'h2545_f491;

  // reset bookkeeping
  bit core_acted = 1'b0;
  bit hclk_acted = 1'b0;
  bit core_low_before = 1'b0;
  bit hresetn_before = 1'b0;
  int core_low_edges = 0;
  int hclk_low_edges = 0;

  // case vectors
  logic [31:0] cfg_mem [0:7];
  logic [191:0] smp_mem [0:MAX_CHIPS-1];
  logic [63:0] dec_mem [0:MAX_SLOTS*DEC_WORDS-1];
  logic [7:0] decided_mem [0:MAX_SLOTS-1];
  logic [128:0] rec_mem [0:MAX_RECORD_WORDS-1];
  logic [31:0] count_mem [0:1];
  int case_slots = 0;
  int case_limit = MAX_SLOTS;
  int case_words = 0;
  int rec_count = 0;
  int rec_start [MAX_RECORDS];
  int rec_len [MAX_RECORDS];
  int rec_kind [MAX_RECORDS];
  int rec_slot [MAX_RECORDS];
  int case_mid_rec [MAX_SLOTS];
  int case_ref_rec [MAX_SLOTS];
  int case_dec [MAX_SLOTS];

  // expected records
  int arm_count = 0;
  int arm_rec [MAX_ARMS];
  int arm_case [MAX_ARMS];
  bit arm_rel [MAX_ARMS];
  int arm_lo [MAX_ARMS];
  int arm_hi [MAX_ARMS];
  int arm_mode [MAX_ARMS];
  int arm_state [MAX_ARMS];
  bit arm_optional [MAX_ARMS];
  int arm_got [MAX_ARMS];
  longint unsigned arm_tap_cycle [MAX_ARMS];
  bit offset_known = 1'b1;
  int slot_offset = 0;
  int offset_lo = 0;
  int offset_hi = 0;
  int mid_arm [MAX_SLOTS];
  int ref_arm [MAX_SLOTS];
  bit dec_taken [MAX_SLOTS];
  int records_seen = 0;
  int last_mid_slot = -1;
  int last_ref_slot = -1;

  // record being received
  logic [128:0] cur_words [0:REF_WORDS-1];
  int cur_len = 0;
  longint unsigned cur_tap_cycle = 0;
  longint unsigned cur_word_cycle [0:REF_WORDS-1];
  bit cur_tail_stalled = 1'b0;
  bit tap_waiting = 1'b0;
  logic [128:0] tap_held = '0;

  // tap_ready control
  int tap_ready_percent = 100;
  bit tap_force_low = 1'b0;
  int tap_low_left = 0;
  bit stall_on_refined = 1'b0;
  int stall_on_refined_cycles = 0;
  int hold_after_mid_slot = -1;

  // joint-detector model
  logic [65:0] jd_queue [0:JD_DEPTH-1];
  int jd_head = 0;
  int jd_tail = 0;
  int jd_gap_max = 0;
  int jd_gap_left = 0;
  int jd_epoch = 0;
  bit jd_flushed = 1'b0;
  int jd_accepted = 0;
  longint unsigned dec_first_cycle [0:255];
  longint unsigned dec_end_cycle [0:255];
  logic [7:0] jd_slot = '0;

  // sample link
  bit link_run = 1'b0;
  bit link_hold = 1'b0;
  bit link_repeat = 1'b0;
  int link_spacing = REAL_SPACING;
  int link_fast_spacing = 1;
  bit verbose = 1'b0;
  bit fast_refine = 1'b0;
  int link_spacing_lo = 0;
  int link_spacing_hi = 0;
  int link_slot = 0;
  int link_chip = 0;
  int link_slot_base = 0;
  int link_src = 0;
  int link_gap = 0;
  int link_limit_slot = 1 << 30;
  int link_gate = 1 << 30;
  int link_limit_chip = 0;
  longint unsigned link_chips_sent = 0;

  // bus master
  bit ahb_lock = 1'b0;
  int ahb_count = 0;
  int ahb_started = 0;
  int ahb_finished = 0;
  bit ahb_read_phase = 1'b0;
  int xfer_count = 0;
  bit xfer_write [8];
  logic [11:0] xfer_addr [8];
  logic [2:0] xfer_size [8];
  logic [31:0] xfer_wdata [8];
  logic [31:0] xfer_rdata [8];
  int xfer_resp [8];
  bit ahb_pipelined = 1'b0;
  bit ahb_aligned = 1'b0;
  bit status_polling = 1'b0;
  logic [31:0] irq_enable = 32'h7F;

  // reporting

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, cycle, message);
    if (errors >= 25) begin
      finish_bench();
    end
  endfunction

  function automatic void note(string message);
    $display("note at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [191:0] random192();
    return {random32(), random32(), random32(), random32(), random32(), random32()};
  endfunction

  // clocks

  task automatic run_core_clock();
    #(random_below(8000) * 0.001);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_link_clock();
    #(random_below(30000) * 0.001);
    forever begin
      #(link_period / 2.0);
      link_clk = ~link_clk;
    end
  endtask

  task automatic run_hclk();
    #(random_below(10000) * 0.001);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(core_drive);
  endtask

  task automatic hclk_tick();
    @(posedge hclk);
    #(hclk_drive);
  endtask

  // case files

  task automatic load_case(string name);
    string dir;
    int position;
    int words;
    int decided_count;
    dir = {"tests/cases/", name, "/"};
    for (int i = 0; i < MAX_CHIPS; i++) smp_mem[i] = '0;
    for (int i = 0; i < MAX_SLOTS * DEC_WORDS; i++) dec_mem[i] = '0;
    for (int i = 0; i < MAX_SLOTS; i++) decided_mem[i] = '0;
    for (int i = 0; i < MAX_RECORD_WORDS; i++) rec_mem[i] = '0;
    count_mem[0] = '0;
    count_mem[1] = '0;
    $readmemh({dir, "counts.hex"}, count_mem);
    case_slots = int'(count_mem[0]);
    case_words = int'(count_mem[1]);
    if (case_slots < 1 || case_slots > MAX_SLOTS || case_words < 1 || case_words > MAX_RECORD_WORDS) begin
      fail($sformatf("case %s: unusable counts (%0d slots, %0d record words)", name, case_slots, case_words));
      finish_bench();
    end
    $readmemh({dir, "config.hex"}, cfg_mem);
    $readmemh({dir, "samples.hex"}, smp_mem, 0, case_slots * SLOT_CHIPS - 1);
    $readmemh({dir, "decided.hex"}, decided_mem, 0, case_slots - 1);
    decided_count = 0;
    for (int c = 0; c < case_slots; c++) begin
      if (decided_mem[c] != 0) decided_count++;
    end
    if (decided_count > 0) begin
      $readmemh({dir, "decisions.hex"}, dec_mem, 0, decided_count * DEC_WORDS - 1);
    end
    $readmemh({dir, "records.hex"}, rec_mem, 0, case_words - 1);

    // split the records and index them by slot
    for (int c = 0; c < MAX_SLOTS; c++) begin
      case_mid_rec[c] = -1;
      case_ref_rec[c] = -1;
      case_dec[c] = -1;
    end
    rec_count = 0;
    position = 0;
    while (position < case_words) begin
      words = 0;
      while (position + words < case_words && !rec_mem[position + words][128]) words++;
      words++;
      if (rec_count == MAX_RECORDS) begin
        fail($sformatf("case %s: more than %0d records", name, MAX_RECORDS));
        finish_bench();
      end
      rec_start[rec_count] = position;
      rec_len[rec_count] = words;
      rec_kind[rec_count] = int'(rec_mem[position][16]);
      rec_slot[rec_count] = int'(rec_mem[position][15:0]);
      if (rec_slot[rec_count] >= case_slots || words != (rec_kind[rec_count] ? REF_WORDS : MID_WORDS)) begin
        fail($sformatf("case %s: record %0d is malformed (slot %0d, %0d words)", name, rec_count,
                       rec_slot[rec_count], words));
        finish_bench();
      end
      if (rec_kind[rec_count] == 1) begin
        case_ref_rec[rec_slot[rec_count]] = rec_count;
      end else begin
        case_mid_rec[rec_slot[rec_count]] = rec_count;
      end
      rec_count++;
      position += words;
    end
    decided_count = 0;
    for (int c = 0; c < case_slots; c++) begin
      if (decided_mem[c] != 0) begin
        case_dec[c] = decided_count * DEC_WORDS;
        decided_count++;
        if ((dec_mem[case_dec[c]][15:0] != 16'(c)) || case_ref_rec[c] < 0) begin
          fail($sformatf("case %s: decisions of slot %0d do not match its records", name, c));
          finish_bench();
        end
      end
      if (case_mid_rec[c] < 0) begin
        fail($sformatf("case %s: no midamble record for slot %0d", name, c));
        finish_bench();
      end
    end
    note($sformatf("case %s: %0d slots, %0d decided, %0d records", name, case_slots, decided_count, rec_count));
    if (case_limit < case_slots) begin
      case_slots = case_limit;
      note($sformatf("the run uses the first %0d slots", case_slots));
    end
  endtask

  // expected records

  function automatic int arm_record(int record, int case_slot, bit relative, int lo, int hi, int mode, bit optional);
    int i;
    i = arm_count;
    if (i == MAX_ARMS) begin
      fail("too many expected records");
      finish_bench();
    end
    arm_rec[i] = record;
    arm_case[i] = case_slot;
    arm_rel[i] = relative;
    arm_lo[i] = lo;
    arm_hi[i] = hi;
    arm_mode[i] = mode;
    arm_state[i] = PENDING;
    arm_optional[i] = optional;
    arm_got[i] = -1;
    arm_tap_cycle[i] = 0;
    arm_count++;
    return i;
  endfunction

  function automatic void arm_case_records();
    for (int c = 0; c < case_slots; c++) begin
      dec_taken[c] = 1'b0;
      mid_arm[c] = arm_record(case_mid_rec[c], c, 1'b1, 0, 0, FULL, 1'b0);
      ref_arm[c] = -1;
      if (case_ref_rec[c] >= 0) begin
        ref_arm[c] = arm_record(case_ref_rec[c], c, 1'b1, 0, 0, FULL, 1'b0);
      end
    end
  endfunction

  function automatic void cancel_pending();
    for (int i = 0; i < arm_count; i++) begin
      if (arm_state[i] == PENDING) arm_state[i] = CANCELLED;
    end
  endfunction

  function automatic bit arm_matches(int i, int slot);
    int lo;
    int hi;
    if (arm_rel[i]) begin
      lo = arm_case[i] + (offset_known ? slot_offset : offset_lo);
      hi = arm_case[i] + (offset_known ? slot_offset : offset_hi);
    end else begin
      lo = arm_lo[i];
      hi = arm_hi[i];
    end
    for (int s = lo; s <= hi; s++) begin
      if ((s & 16'hFFFF) == slot) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string kind_name(int kind);
    if (kind == 1) return "refined";
    return "midamble";
  endfunction

  function automatic string word_name(int kind, int w);
    if (w == 0) return "header";
    if (w <= 256) return $sformatf("user %0d tap %0d antennas %0d-%0d", (w - 1) / 16, ((w - 1) % 16) / 2,
                                   4 * ((w - 1) % 2), 4 * ((w - 1) % 2) + 3);
    if (kind == 1 && w <= 288) return $sformatf("direction of user %0d antennas %0d-%0d", (w - 257) / 2,
                                                4 * ((w - 257) % 2), 4 * ((w - 257) % 2) + 3);
    if (kind == 1 && w == 289) return "trailer";
    return "beyond the record";
  endfunction

  function automatic void compare_record(int i, int slot);
    int r;
    int kind;
    int bad;
    int words;
    logic [128:0] expected;
    logic [128:0] mask;
    r = arm_rec[i];
    kind = rec_kind[r];
    bad = 0;
    words = (cur_len < rec_len[r]) ? cur_len : rec_len[r];
    if (cur_len != rec_len[r]) begin
      fail($sformatf("%s record of slot %0d has %0d words, expected %0d", kind_name(kind), slot,
                     cur_len, rec_len[r]));
    end
    for (int w = 0; w < words; w++) begin
      expected = rec_mem[rec_start[r] + w];
      mask = '1;
      if (w == 0) expected[15:0] = 16'(slot);
      if (kind == 1 && w == REF_WORDS - 1) expected[47:32] = 16'(slot);
      if (arm_mode[i] == TAPS && kind == 1) begin
        if (w >= 257 && w <= 288) mask = '0;
        if (w == 289) mask[15:0] = '0;
      end
      if (arm_mode[i] == HEADER && w > 0) mask = '0;
      if ((((expected ^ cur_words[w]) & mask) != '0) || $isunknown(cur_words[w])) begin
        bad++;
        if (bad <= 3) begin
          fail($sformatf("%s record of slot %0d (case slot %0d) word %0d (%s): expected last %0d data %h, got last %0d data %h",
                         kind_name(kind), slot, rec_slot[r], w, word_name(kind, w), expected[128],
                         expected[127:0], cur_words[w][128], cur_words[w][127:0]));
        end
      end
    end
    if (bad > 3) begin
      fail($sformatf("%s record of slot %0d: %0d words differ in all", kind_name(kind), slot, bad));
    end
  endfunction

  // with tap_ready high over the direction words, each user's update takes a fixed number of
  // cycles for its path: 82 invalid, 117 kept above the floor, 138 restarted
  function automatic void check_direction_timing(int slot);
    int gap;
    int pair;
    bit valid;
    if (cur_tail_stalled) return;
    for (int u = 1; u < 16; u++) begin
      gap = int'(cur_word_cycle[257 + 2 * u] - cur_word_cycle[256 + 2 * u]);
      pair = int'(cur_word_cycle[258 + 2 * u] - cur_word_cycle[257 + 2 * u]);
      valid = cur_words[REF_WORDS - 1][u];
      if (verbose) note($sformatf("refined record of slot %0d: user %0d (valid %0d) %0d cycles after user %0d",
                                  slot, u, valid, gap, u - 1));
      if (pair != 1 || (!valid && gap != 82) || (valid && gap != 117 && gap != 138)) begin
        fail($sformatf("refined record of slot %0d: direction words of user %0d (valid %0d) %0d and %0d cycles after user %0d",
                       slot, u, valid, gap, gap + pair, u - 1));
      end
    end
  endfunction

  function automatic void take_record();
    int kind;
    int slot;
    int found;
    kind = int'(cur_words[0][16]);
    slot = int'(cur_words[0][15:0]);
    found = -1;
    for (int i = 0; i < arm_count; i++) begin
      if (found < 0 && arm_state[i] == PENDING && rec_kind[arm_rec[i]] == kind && arm_matches(i, slot)) found = i;
    end
    if (found < 0) begin
      fail($sformatf("unexpected %s record for slot %0d (%0d words, header %h)", kind_name(kind), slot,
                     cur_len, cur_words[0][127:0]));
      return;
    end
    if (arm_rel[found] && !offset_known) begin
      slot_offset = slot - arm_case[found];
      offset_known = 1'b1;
      note($sformatf("case slot %0d arrived as slot %0d", arm_case[found], slot));
    end
    if (verbose) note($sformatf("%s record of slot %0d, %0d words", kind_name(kind), slot, cur_len));
    compare_record(found, slot);
    if (kind == 1 && cur_len == REF_WORDS) check_direction_timing(slot);
    arm_state[found] = SEEN;
    arm_got[found] = slot;
    arm_tap_cycle[found] = cur_tap_cycle;
    records_seen++;
    if (kind == 1) begin
      last_ref_slot = slot;
    end else begin
      last_mid_slot = slot;
    end
  endfunction

  function automatic int design_slot(int case_slot);
    return (case_slot + slot_offset) & 16'hFFFF;
  endfunction

  // records of slots before a disruption keep the numbers they already have
  function automatic void freeze_arms_before(int case_slot);
    for (int i = 0; i < arm_count; i++) begin
      if (arm_rel[i] && arm_case[i] < case_slot) begin
        arm_rel[i] = 1'b0;
        arm_lo[i] = arm_case[i] + slot_offset;
        arm_hi[i] = arm_lo[i];
      end
    end
  endfunction

  task automatic wait_arm(int i, real timeout_us, string what);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (arm_state[i] == PENDING && $realtime < limit) @(posedge core_clk);
    if (arm_state[i] == PENDING) begin
      fail($sformatf("no %s within %0.1f us", what, timeout_us));
      arm_state[i] = CANCELLED;
    end
  endtask

  task automatic wait_refined_words(int words, real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (!(cur_len >= words && cur_words[0][16]) && $realtime < limit) @(posedge core_clk);
    if (!(cur_len >= words && cur_words[0][16])) begin
      fail($sformatf("no refined record under way within %0.1f us", timeout_us));
    end
  endtask

  task automatic wait_all_records(real timeout_us);
    realtime limit;
    bit waiting;
    limit = $realtime + timeout_us * 1000.0;
    waiting = 1'b1;
    while (waiting && $realtime < limit) begin
      @(posedge core_clk);
      waiting = 1'b0;
      for (int i = 0; i < arm_count; i++) begin
        if (arm_state[i] == PENDING && !arm_optional[i]) waiting = 1'b1;
      end
    end
    for (int i = 0; i < arm_count; i++) begin
      if (arm_state[i] == PENDING && !arm_optional[i]) begin
        fail($sformatf("missing %s record of case slot %0d", kind_name(rec_kind[arm_rec[i]]),
                       rec_slot[arm_rec[i]]));
        arm_state[i] = CANCELLED;
      end
    end
  endtask

  // tap monitor

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n) begin
      core_low_edges++;
      if (core_low_edges >= 2) core_acted = 1'b1;
    end else begin
      core_low_edges = 0;
    end
    if (core_acted) begin
      if ($isunknown({tap_valid, dec_ready})) begin
        fail("tap_valid or dec_ready unknown");
      end
      if (!core_rst_n && core_low_before) begin
        if (dec_ready) fail("dec_ready high during core reset");
        if (tap_valid) fail("tap_valid high during core reset");
      end
      if (!tap_valid && tap_data !== '0) begin
        fail($sformatf("tap_data %h while tap_valid is low", tap_data));
      end
      if (tap_waiting && core_rst_n && core_low_before == 1'b0) begin
        if (!tap_valid || {tap_last, tap_data} !== tap_held) begin
          fail("tap_ word changed or withdrawn before it was taken");
        end
      end
    end
    if (!core_rst_n) begin
      if (cur_len != 0) note($sformatf("record cut by core reset after %0d words", cur_len));
      cur_len = 0;
      tap_waiting = 1'b0;
    end else if (core_acted) begin
      tap_waiting = tap_valid && !tap_ready;
      tap_held = {tap_last, tap_data};
      if (cur_len == 0) cur_tail_stalled = 1'b0;
      if (cur_len >= 256 && tap_valid && !tap_ready) cur_tail_stalled = 1'b1;
      if (tap_valid && tap_ready) begin
        if (cur_len == 0) begin
          if (stall_on_refined && tap_data[16]) begin
            stall_on_refined = 1'b0;
            tap_low_left = stall_on_refined_cycles;
            note($sformatf("tap_ready held low for %0d cycles after the refined header of slot %0d",
                           stall_on_refined_cycles, tap_data[15:0]));
          end
          if (hold_after_mid_slot >= 0 && !tap_data[16] && tap_data[15:0] == 16'(hold_after_mid_slot)) begin
            hold_after_mid_slot = -1;
            tap_force_low = 1'b1;
            note($sformatf("tap_ready held low after the midamble header of slot %0d", tap_data[15:0]));
          end
        end
        cur_words[cur_len] = {tap_last, tap_data};
        cur_word_cycle[cur_len] = cycle;
        cur_len++;
        if (cur_len == 257) cur_tap_cycle = cycle;
        if (tap_last) begin
          take_record();
          cur_len = 0;
        end else if (cur_len == REF_WORDS) begin
          fail($sformatf("record of %0d words without tap_last (header %h)", REF_WORDS, cur_words[0][127:0]));
          cur_len = 0;
        end
      end
    end
    core_low_before = !core_rst_n;

    // tap_ready for the next edge
    if (tap_low_left > 0) begin
      tap_low_left--;
      tap_ready <= 1'b0;
    end else if (tap_force_low) begin
      tap_ready <= 1'b0;
    end else if (tap_ready_percent >= 100) begin
      tap_ready <= 1'b1;
    end else begin
      tap_ready <= random_below(100) < tap_ready_percent;
    end
  end

  // joint-detector model, which holds each word until it is taken and idles only between words

  function automatic void jd_push(logic [63:0] data, bit last, bit first);
    if (jd_tail - jd_head >= JD_DEPTH) begin
      fail("decision queue overflow in the bench");
      return;
    end
    jd_queue[jd_tail % JD_DEPTH] = {first, last, data};
    jd_tail++;
  endfunction

  function automatic void jd_push_slot(int first_word, int slot, int words, int last_at);
    logic [63:0] data;
    for (int w = 0; w < words; w++) begin
      data = (w < DEC_WORDS) ? dec_mem[first_word + w] : {random32(), random32()};
      if (w == 0) data[15:0] = 16'(slot);
      jd_push(data, w == last_at, w == 0);
    end
  endfunction

  function automatic void jd_flush();
    jd_head = jd_tail;
    jd_flushed = 1'b1;
  endfunction

  // inputs change with the clock edge, as from a register
  always @(posedge core_clk) begin : decisions
    logic [65:0] word;
    bit hold;
    hold = 1'b0;
    if (jd_flushed) begin
      jd_flushed = 1'b0;
    end else if (dec_valid && dec_ready && core_rst_n && jd_head != jd_tail) begin
      word = jd_queue[jd_head % JD_DEPTH];
      if (word[65]) begin
        jd_slot = word[7:0];
        dec_first_cycle[word[7:0]] = cycle;
        if (verbose) note($sformatf("decision header %h taken", word[63:0]));
      end
      if (word[64]) dec_end_cycle[jd_slot] = cycle;
      jd_head++;
      jd_accepted++;
      jd_gap_left = (jd_gap_max > 0 && random_below(2) == 0) ? 1 + random_below(jd_gap_max) : 0;
    end else if (dec_valid && jd_head != jd_tail) begin
      hold = 1'b1;
    end
    if (hold) begin
      // the word stays until dec_ready takes it
    end else if (jd_gap_left > 0 || jd_head == jd_tail) begin
      if (jd_gap_left > 0) jd_gap_left--;
      dec_valid <= 1'b0;
      dec_last <= random_below(2) == 1;
      dec_data <= {random32(), random32()};
    end else begin
      word = jd_queue[jd_head % JD_DEPTH];
      dec_valid <= 1'b1;
      dec_last <= word[64];
      dec_data <= word[63:0];
    end
  end

  task automatic wait_decisions_taken(real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (jd_head != jd_tail && $realtime < limit) @(posedge core_clk);
    if (jd_head != jd_tail) fail($sformatf("decision words not taken within %0.1f us", timeout_us));
  endtask

  // sample link

  function automatic bit link_past(int slot, int chip);
    return (link_slot - link_slot_base > slot) || (link_slot - link_slot_base == slot && link_chip > chip);
  endfunction

  task automatic wait_link(int slot, int chip);
    while (!link_past(slot, chip)) @(posedge core_clk);
  endtask

  task automatic wait_link_chip(int chip);
    while (link_chip != chip + 1) @(posedge core_clk);
  endtask

  task automatic drive_link();
    bit real_chip;
    forever begin
      @(posedge link_clk);
      #(link_drive);
      if (!link_rst_n) begin
        smp_valid = 1'b0;
        link_chip = 0;
        link_gap = 0;
      end else if (link_gap > 0) begin
        link_gap--;
        smp_valid = 1'b0;
        smp_data = random192();
      end else if (link_hold || !link_run || (link_slot - link_slot_base) * SLOT_CHIPS + link_chip >= link_gate) begin
        smp_valid = 1'b0;
        smp_data = random192();
      end else begin
        if (link_chip == 0) begin
          link_src = link_repeat ? 0 : link_slot - link_slot_base;
          if (verbose) note($sformatf("link slot %0d starts with case slot %0d", link_slot, link_src));
        end
        real_chip = (link_slot < link_limit_slot || (link_slot == link_limit_slot && link_chip < link_limit_chip)) &&
                    link_src >= 0 && link_src < case_slots;
        smp_valid = real_chip;
        smp_data = real_chip ? smp_mem[link_src * SLOT_CHIPS + link_chip] : random192();
        if (real_chip) link_chips_sent++;
        link_chip++;
        if (link_chip == SLOT_CHIPS) begin
          link_chip = 0;
          link_slot++;
        end
        if (link_spacing_hi > 0) begin
          link_gap = link_spacing_lo - 1 + random_below(link_spacing_hi - link_spacing_lo + 1);
        end else begin
          link_gap = link_spacing - 1;
        end
      end
    end
  endtask

  // bus master
  // one process drives every transfer, so the timed bus code is built once. A caller takes
  // the lock, fills xfer_* and hands over a batch, back to back or one at a time.

  task automatic ahb_driver();
    int count;
    int next;
    int data_phase;
    int waits;
    bit error_first;
    bit address_out;
    bit ready;
    bit response;
    logic [31:0] read_data;
    forever begin
      wait (ahb_started != ahb_finished);
      count = ahb_count;
      for (int i = 0; i < count; i++) begin
        xfer_resp[i] = ABORTED;
        xfer_rdata[i] = '0;
      end
      if (!ahb_aligned) hclk_tick();
      ahb_aligned = 1'b0;
      next = 0;
      data_phase = -1;
      waits = 0;
      error_first = 1'b0;
      address_out = 1'b0;
      if (hresetn) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = xfer_addr[0];
        ahb_hwrite = xfer_write[0];
        ahb_hsize = xfer_size[0];
        address_out = 1'b1;
      end
      while (hresetn && (next < count || data_phase >= 0)) begin
        @(posedge hclk);
        if (!hresetn) break;
        ready = ahb_hreadyout;
        response = ahb_hresp;
        read_data = ahb_hrdata;
        if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("ahb_hreadyout or ahb_hresp unknown");
        if (data_phase >= 0) begin
          if (!ready) begin
            waits++;
            if (response) begin
              if (error_first) fail($sformatf("ERROR response to 0x%03h holds ahb_hreadyout low twice", xfer_addr[data_phase]));
              error_first = 1'b1;
            end else if (error_first) begin
              fail($sformatf("ERROR response to 0x%03h drops ahb_hresp in its second cycle", xfer_addr[data_phase]));
            end
            if (waits > 500) begin
              fail($sformatf("access to 0x%03h waits over 500 cycles", xfer_addr[data_phase]));
              break;
            end
          end else begin
            if (response && !error_first) fail($sformatf("one-cycle ERROR response to 0x%03h", xfer_addr[data_phase]));
            if (!response && error_first) fail($sformatf("ERROR response to 0x%03h ends with OKAY", xfer_addr[data_phase]));
            xfer_resp[data_phase] = response ? ERROR : OKAY;
            xfer_rdata[data_phase] = read_data;
            data_phase = -1;
          end
        end
        if (ready && address_out) begin
          data_phase = next;
          next++;
          waits = 0;
          error_first = 1'b0;
          address_out = 1'b0;
        end
        #(hclk_drive);
        ahb_hwdata = (data_phase >= 0 && xfer_write[data_phase]) ? xfer_wdata[data_phase] : random32();
        ahb_read_phase = data_phase >= 0 && !xfer_write[data_phase];
        if (!address_out) begin
          if (next < count && (data_phase < 0 || ahb_pipelined)) begin
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = xfer_addr[next];
            ahb_hwrite = xfer_write[next];
            ahb_hsize = xfer_size[next];
            address_out = 1'b1;
          end else begin
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            ahb_haddr = 12'(random32());
            ahb_hwrite = random32() % 2 == 1;
          end
        end
      end
      if (!hresetn) begin
        #(hclk_drive);
      end
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hsize = 3'd2;
      ahb_read_phase = 1'b0;
      ahb_finished = ahb_started;
    end
  endtask

  task automatic ahb_acquire();
    if (ahb_lock) begin
      while (ahb_lock) @(posedge hclk);
      ahb_aligned = 1'b0;
    end
    ahb_lock = 1'b1;
  endtask

  task automatic ahb_run(int count);
    ahb_count = count;
    ahb_started++;
    wait (ahb_finished == ahb_started);
    ahb_lock = 1'b0;
  endtask

  task automatic ahb_access(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata,
                            output logic [31:0] rdata, output int response);
    ahb_acquire();
    xfer_write[0] = write;
    xfer_addr[0] = address;
    xfer_size[0] = size;
    xfer_wdata[0] = wdata;
    ahb_run(1);
    rdata = xfer_rdata[0];
    response = xfer_resp[0];
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    int response;
    ahb_access(1'b1, address, 3'd2, value, unused, response);
    if (response != OKAY) fail($sformatf("write of 0x%03h got response %0d", address, response));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    int response;
    ahb_access(1'b0, address, 3'd2, '0, value, response);
    if (response != OKAY) fail($sformatf("read of 0x%03h got response %0d", address, response));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    end
  endtask

  // reads STATUS, retrying while the core side answers ERROR just after a core reset
  task automatic status_read(output logic [31:0] value);
    int response;
    int tries;
    tries = 0;
    response = ERROR;
    while (response != OKAY && tries < 40) begin
      ahb_access(1'b0, STATUS_ADDR, 3'd2, '0, value, response);
      tries++;
    end
    if (response != OKAY) fail("STATUS keeps answering ERROR");
  endtask

  always @(posedge hclk) begin
    if (!hresetn) begin
      hclk_low_edges++;
      if (hclk_low_edges >= 2) hclk_acted = 1'b1;
    end else begin
      hclk_low_edges = 0;
    end
    if (hclk_acted && hresetn && hresetn_before) begin
      if ($isunknown({ahb_irq, ahb_hreadyout})) fail("ahb_irq or ahb_hreadyout unknown");
      if (!ahb_read_phase && ahb_hrdata !== '0) fail($sformatf("ahb_hrdata %h outside a read data phase", ahb_hrdata));
    end
    hresetn_before = hresetn;
  end

  // status events: the expected bits, the interrupt, and their clearing

  task automatic expect_status(logic [6:0] bits, real timeout_us, string what);
    logic [31:0] value;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    value = '0;
    while ((value[6:0] & bits) != bits && $realtime < limit) begin
      status_read(value);
      if ((value[6:0] & ~bits) != '0) break;
    end
    if (value[6:0] != bits) begin
      fail($sformatf("%s: STATUS[6:0] is %b, expected %b", what, value[6:0], bits));
    end else begin
      note($sformatf("%s: STATUS[6:0] = %b", what, value[6:0]));
    end
    repeat (40) @(posedge hclk);
    if (ahb_irq !== ((value[6:0] & irq_enable[6:0]) != 0)) begin
      fail($sformatf("%s: ahb_irq is %b with STATUS[6:0] %b and IRQ_EN %b", what, ahb_irq, value[6:0], irq_enable[6:0]));
    end
    reg_write(STATUS_ADDR, {25'd0, value[6:0]});
    status_read(value);
    if (value[6:0] != '0) fail($sformatf("%s: STATUS[6:0] is %b after clearing", what, value[6:0]));
    repeat (40) @(posedge hclk);
    if (ahb_irq !== 1'b0) fail($sformatf("%s: ahb_irq stays high after clearing", what));
  endtask

  task automatic expect_clean_status(string what);
    logic [31:0] value;
    status_read(value);
    if (value[6:0] != '0) fail($sformatf("%s: STATUS[6:0] is %b, expected no event", what, value[6:0]));
  endtask

  // configuration

  task automatic configure(bit thresh_zero);
    logic [31:0] value;
    reg_write(THRESH_ADDR, thresh_zero ? 32'h0 : cfg_mem[0]);
    reg_write(COV_SHIFT_ADDR, cfg_mem[1]);
    reg_write(DIR_FLOOR_ADDR, cfg_mem[2]);
    reg_write(SCRAMBLE_ADDR, cfg_mem[3]);
    for (int i = 0; i < 4; i++) reg_write(MIDAMBLE_ADDR + 12'(4 * i), cfg_mem[4 + i]);
    reg_write(IRQ_EN_ADDR, irq_enable);
    reg_write(CTRL_ADDR, 32'h1);
    reg_expect(THRESH_ADDR, thresh_zero ? 32'h0 : cfg_mem[0], 32'hFFFF_FFFF, "THRESH read back");
    reg_expect(MIDAMBLE_ADDR + 12'hC, cfg_mem[7], 32'hFFFF_FFFF, "MIDAMBLE3 read back");
    reg_expect(CTRL_ADDR, 32'h1, 32'hFFFF_FFFF, "CTRL read back");

    // the bridge copies before it serves this read, so the core has the configuration after it
    status_read(value);
    if (value[17] !== 1'b1) begin
      fail($sformatf("STATUS %h: configuration copied bit not set after configuration", value));
    end
  endtask

  // the slave's reset passes a two-flop synchroniser, so the first transfer that it takes has
  // its address phase in the third hclk cycle after hresetn rises.
  task automatic release_fabric();
    @(posedge hclk);
    #(0.4);
    hresetn = 1'b1;
    @(posedge hclk);
  endtask

  // resets assert at any time and release just after an edge of their own clock

  // every reset held from time zero for exactly its minimum length, counted in its own clock
  task automatic startup_min();
    fork
      begin
        repeat (16) @(posedge link_clk);
        #(0.4);
        link_rst_n = 1'b1;
        @(posedge core_clk);
        #(0.4);
        core_rst_n = 1'b1;
      end
      begin
        repeat (16) @(posedge hclk);
        #(0.4);
        hresetn = 1'b1;
      end
    join
    repeat (8) hclk_tick();
    reg_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID after reset");
  endtask

  task automatic startup();
    int order;
    #(20 * link_period + random_below(200));
    order = random_below(6);
    for (int step = 0; step < 3; step++) begin
      int which;
      which = (order + step * (1 + order % 2)) % 3;
      #(random_below(40));
      case (which)
        0: begin @(posedge core_clk); #(0.4); core_rst_n = 1'b1; end
        1: begin @(posedge link_clk); #(0.4); link_rst_n = 1'b1; end
        default: begin @(posedge hclk); #(0.4); hresetn = 1'b1; end
      endcase
    end
    repeat (8) hclk_tick();
    reg_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID after reset");
  endtask

  task automatic start_case_traffic(bit thresh_zero);
    logic [31:0] value;
    configure(thresh_zero);
    status_read(value);
    if (value[16] !== 1'b0) fail("STATUS reports joined before any chip was sent");

    // leave the core time to finish its memory sweep before chip 0
    #(4000.0);
    link_run = 1'b1;
  endtask

  // all three resets together at their minimum length, so that the next case starts from the
  // reset state, with its slot 0 on the next link slot
  task automatic restart_all();
    link_run = 1'b0;
    core_wait(200);
    jd_epoch++;
    jd_flush();
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    hresetn = 1'b0;
    smp_valid = 1'b0;
    #(16 * link_period);
    arm_count = 0;
    offset_known = 1'b1;
    slot_offset = 0;
    link_gate = 1 << 30;
    link_slot_base = link_slot;
    @(posedge link_clk);
    #(0.4);
    link_rst_n = 1'b1;
    @(posedge core_clk);
    #(0.4);
    core_rst_n = 1'b1;
    @(posedge hclk);
    #(0.4);
    hresetn = 1'b1;
    repeat (8) hclk_tick();
    reg_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID after the restart");
  endtask

  // a run may chain tests, as in +test=ahb,copy_order, with all resets between them
  function automatic void split_tests(string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > start) test_list.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
    if (test_list.size() == 0) test_list.push_back(text);
  endfunction

  function automatic void split_cases(string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > start) case_list.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // natural order, with case slot c on link slot c and its decisions offered at a chip of slot c + 1

  task automatic jd_natural(int offer_chip, bit throttle, int skip_slot);
    int epoch;
    int c;
    realtime limit;
    epoch = jd_epoch;
    for (c = 0; c < case_slots && epoch == jd_epoch; c++) begin
      if (case_dec[c] < 0 || c == skip_slot) continue;
      while (arm_state[mid_arm[c]] == PENDING && epoch == jd_epoch) @(posedge core_clk);
      if (arm_state[mid_arm[c]] != SEEN) continue;
      while (!link_past(c + 1, offer_chip - 1) && epoch == jd_epoch) @(posedge core_clk);
      if (epoch != jd_epoch) break;
      if (throttle && !fast_refine) link_spacing = REAL_SPACING;
      #(core_drive);
      jd_push_slot(case_dec[c], arm_got[mid_arm[c]], DEC_WORDS, DEC_WORDS - 1);
      while (jd_head != jd_tail && epoch == jd_epoch) @(posedge core_clk);
      dec_taken[c] = 1'b1;
      limit = $realtime + 250000.0;
      while (arm_state[ref_arm[c]] == PENDING && epoch == jd_epoch && $realtime < limit) @(posedge core_clk);
      if (throttle) link_spacing = link_fast_spacing;
    end
  endtask

  // in fast runs the link waits before chip 480 of slot c + 1 until slot c has its midamble
  // record and, if decided, has handed over its decisions, and before chip 600 until slot c
  // has its refined record, so no window is skipped and the ring keeps every slot in use
  task automatic gate_link();
    int epoch;
    realtime limit;
    epoch = jd_epoch;
    for (int c = 0; c + 1 < case_slots && epoch == jd_epoch; c++) begin
      link_gate = (c + 1) * SLOT_CHIPS + 480;
      limit = $realtime + 300000.0;
      while (epoch == jd_epoch && (arm_state[mid_arm[c]] == PENDING || (case_dec[c] >= 0 && !dec_taken[c])) &&
             $realtime < limit) @(posedge core_clk);
      if (epoch != jd_epoch) break;
      if ($realtime >= limit) begin
        fail($sformatf("case slot %0d has no midamble record or decisions 300 us after the link stopped at chip 480 of the next slot", c));
      end
      link_gate = (c + 1) * SLOT_CHIPS + 600;
      limit = $realtime + 250000.0;
      while (epoch == jd_epoch && ref_arm[c] >= 0 && arm_state[ref_arm[c]] == PENDING && $realtime < limit)
        @(posedge core_clk);
    end
    if (epoch == jd_epoch) link_gate = 1 << 30;
  endtask

  function automatic longint unsigned worst_refine_cycles();
    longint unsigned worst;
    longint unsigned span;
    worst = 0;
    for (int c = 0; c < case_slots; c++) begin
      if (ref_arm[c] >= 0 && arm_state[ref_arm[c]] == SEEN) begin
        span = arm_tap_cycle[ref_arm[c]] - dec_first_cycle[arm_got[ref_arm[c]] & 8'hFF];
        note($sformatf("slot %0d refined: %0d cycles from its first decision word to its last tap word",
                       arm_got[ref_arm[c]], span));
        if (span > worst) worst = span;
      end
    end
    return worst;
  endfunction

  function automatic int last_decided();
    int last;
    last = -1;
    for (int c = 0; c < case_slots; c++) begin
      if (case_dec[c] >= 0) last = c;
    end
    return last;
  endfunction

  task automatic check_slot_register(int mid_slot, int ref_slot);
    reg_expect(SLOT_ADDR, {16'(ref_slot), 16'(mid_slot)}, 32'hFFFF_FFFF, "SLOT after the case");
  endtask

  task automatic finish_case(real timeout_us);
    wait_all_records(timeout_us);
    core_wait(3000);
    expect_clean_status("end of case");
  endtask

  // tests

  // slot 0 is sent fast, since no refinement runs while it arrives. Slots 1 to 3 follow at the
  // real rate and the decisions of slots 0 to 2 are offered at chip 536 of the next slot. Slot 3
  // carries the last refinement and has no decisions of its own.
  task automatic test_workload();
    longint unsigned worst;
    int last;
    case_limit = 4;
    link_spacing = link_fast_spacing;
    tap_ready_percent = 100;
    load_case(case_name);
    last = case_slots - 1;
    arm_case_records();
    if (ref_arm[last] >= 0) arm_state[ref_arm[last]] = CANCELLED;
    fork
      jd_natural(536, 1'b0, last);
      begin
        wait_link(0, 862);
        link_spacing = REAL_SPACING;
      end
    join_none
    start_case_traffic(1'b0);
    wait_link(case_slots, -1);
    finish_case(700.0);
    check_slot_register(design_slot(last), design_slot(last - 1));
    worst = worst_refine_cycles();
    $display("FIGURE refine_cycles %0d", worst);
    $display("FIGURE refine_passes %0d", PASSES);
    note($sformatf("%0.1f cycles per pass", real'(worst) / real'(PASSES)));
  endtask

  task automatic test_natural(int offer_chip);
    link_spacing = link_fast_spacing;
    load_case(case_name);
    arm_case_records();
    fork
      jd_natural(offer_chip, 1'b1, -1);
      gate_link();
    join_none
    start_case_traffic(1'b0);
    finish_case(real'(case_slots) * 250.0);
    check_slot_register(design_slot(case_slots - 1), design_slot(last_decided()));
  endtask

  task automatic test_stalls();
    case_limit = 2;
    tap_ready_percent = 60;
    jd_gap_max = 4;
    stall_on_refined = 1'b1;
    stall_on_refined_cycles = 2000;
    test_natural(440);
  endtask

  // repeat order, in which every link slot carries case slot 0 and THRESH is 0 so that every
  // midamble record equals the case's first one and every refined record has its taps

  function automatic int arm_repeat_mid(int lo, int hi, bit optional);
    return arm_record(case_mid_rec[0], 0, 1'b0, lo, hi, FULL, optional);
  endfunction

  function automatic int arm_repeat_ref(int slot, int mode);
    return arm_record(case_ref_rec[0], 0, 1'b0, slot, slot, mode, 1'b0);
  endfunction

  task automatic start_repeat_traffic();
    load_case(case_name);
    if (case_dec[0] < 0) begin
      fail("the case has no decisions for slot 0");
      finish_bench();
    end
    link_repeat = 1'b1;
    link_spacing = link_fast_spacing;
    start_case_traffic(1'b1);
  endtask

  task automatic test_framing();
    int mids [0:6];
    int arm;
    irq_enable = 32'h7F;
    start_repeat_traffic();
    for (int k = 0; k < 7; k++) mids[k] = arm_repeat_mid(k, k, 1'b0);

    // short slot of 21 words
    wait_arm(mids[0], 200.0, "midamble record of slot 0");
    wait_link(1, 0);
    jd_push_slot(case_dec[0], 0, 21, 20);
    expect_status(SHORT, 50.0, "21-word slot");

    // long slot of 24 words
    wait_arm(mids[1], 200.0, "midamble record of slot 1");
    wait_link(2, 0);
    jd_push_slot(case_dec[0], 1, 24, 23);
    expect_status(LONG, 50.0, "24-word slot");

    // stale number, then the joint detector restarting in mid-slot
    wait_arm(mids[2], 200.0, "midamble record of slot 2");
    wait_link(3, 0);
    jd_push_slot(case_dec[0], 0, DEC_WORDS, DEC_WORDS - 1);
    expect_status(STALE, 50.0, "slot already dropped");
    jd_push_slot(case_dec[0], 2, 10, -1);
    wait_decisions_taken(20.0);
    core_wait(60);
    jd_push_slot(case_dec[0], 2, DEC_WORDS, DEC_WORDS - 1);
    expect_status(LONG, 50.0, "joint-detector restart in mid-slot");

    // short slot of 22 words
    wait_arm(mids[3], 200.0, "midamble record of slot 3");
    wait_link(4, 0);
    jd_push_slot(case_dec[0], 3, 22, 21);
    expect_status(SHORT, 50.0, "22-word slot");

    // a good slot after the drops, the first refinement since reset
    wait_arm(mids[4], 200.0, "midamble record of slot 4");
    wait_link(5, 0);
    link_spacing = REAL_SPACING;
    arm = arm_repeat_ref(4, FULL);
    jd_push_slot(case_dec[0], 4, DEC_WORDS, DEC_WORDS - 1);

    // late slot, whose midamble record starts as soon as the refined record has left and then
    // stalls on tap_ready past the ring deadline
    hold_after_mid_slot = 5;
    wait_arm(arm, 250.0, "refined record of slot 4");
    link_spacing = link_fast_spacing;
    while (hold_after_mid_slot >= 0) @(posedge core_clk);
    expect_clean_status("after the refined slot 4");
    core_wait(20);
    jd_push_slot(case_dec[0], 5, DEC_WORDS, DEC_WORDS - 1);
    wait_decisions_taken(50.0);
    wait_link(6, 650);
    tap_force_low = 1'b0;
    wait_arm(mids[5], 100.0, "midamble record of slot 5");
    wait_arm(mids[6], 200.0, "midamble record of slot 6");
    expect_status(LATE, 50.0, "slot past the ring deadline");

    // the next slot refines, and a slot offered meanwhile waits for dec_ready
    wait_link(7, 0);
    link_limit_slot = 7;
    link_limit_chip = 300;
    link_spacing = REAL_SPACING;
    arm = arm_repeat_ref(6, TAPS);
    jd_push_slot(case_dec[0], 6, DEC_WORDS, DEC_WORDS - 1);
    jd_push_slot(case_dec[0], 4, DEC_WORDS, DEC_WORDS - 1);
    wait_arm(arm, 250.0, "refined record of slot 6");
    wait_decisions_taken(50.0);
    if (dec_first_cycle[4] < dec_end_cycle[6] + PASSES * sct_pkg::REFINE_READS - 50) begin
      fail($sformatf("dec_ready took the next slot %0d cycles after the last word of slot 6, before its %0d passes of reads could end",
                     dec_first_cycle[4] - dec_end_cycle[6], PASSES));
    end
    expect_status(STALE, 50.0, "slot offered during a refinement");
    wait_all_records(100.0);
    check_slot_register(6, 6);
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] masks [0:10];
    logic [11:0] addresses [0:10];
    logic [31:0] resets [0:10];
    logic [11:0] unmapped [0:6];
    int response;
    load_case(case_name);

    // reset values
    addresses = '{CTRL_ADDR, THRESH_ADDR, COV_SHIFT_ADDR, DIR_FLOOR_ADDR, SCRAMBLE_ADDR, IRQ_EN_ADDR,
                  MIDAMBLE_ADDR, MIDAMBLE_ADDR + 12'h4, MIDAMBLE_ADDR + 12'h8, MIDAMBLE_ADDR + 12'hC, SLOT_ADDR};
    masks = '{32'h1, 32'hFF, 32'hF, 32'hFFFF, 32'hFFFF, 32'h7F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
              32'hFFFF_FFFF, 32'hFFFF_FFFF};
    resets = '{32'h0, 32'h20, 32'h3, 32'h100, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    unmapped = '{12'h01C, 12'h030, 12'h03C, 12'h048, 12'h04C, 12'h100, 12'hFFC};
    reg_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID");
    for (int i = 0; i < 11; i++) reg_expect(addresses[i], resets[i], 32'hFFFF_FFFF, "reset value");
    status_read(value);
    if ((value & 32'hFFFD_FFFF) != '0) fail($sformatf("STATUS after reset is %h", value));

    // read and write, reserved bits read zero
    for (int i = 0; i < 10; i++) begin
      reg_write(addresses[i], 32'hFFFF_FFFF);
      reg_expect(addresses[i], masks[i], 32'hFFFF_FFFF, "all ones written");
      reg_write(addresses[i], 32'hA5A5_5A5A);
      reg_expect(addresses[i], 32'hA5A5_5A5A & masks[i], 32'hFFFF_FFFF, "pattern written");
    end
    for (int i = 0; i < 10; i++) begin
      reg_write(addresses[i], 32'h0);
      reg_expect(addresses[i], 32'h0, 32'hFFFF_FFFF, "zero written");
    end

    // read-only and unmapped addresses
    reg_write(ID_ADDR, 32'h0);
    reg_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write(SLOT_ADDR, 32'hFFFF_FFFF);
    reg_expect(SLOT_ADDR, 32'h0, 32'hFFFF_FFFF, "SLOT after a write");
    for (int i = 0; i < 7; i++) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    for (int i = 0; i < 10; i++) reg_expect(addresses[i], 32'h0, 32'hFFFF_FFFF, "after unmapped writes");

    // sizes other than a word
    for (int size = 0; size < 4; size++) begin
      if (size == 2) continue;
      ahb_access(1'b1, THRESH_ADDR, 3'(size), 32'hFFFF_FFFF, value, response);
      if (response != ERROR) fail($sformatf("write of size %0d got response %0d", size, response));
      ahb_access(1'b0, THRESH_ADDR, 3'(size), '0, value, response);
      if (response != ERROR) fail($sformatf("read of size %0d got response %0d", size, response));
      ahb_access(1'b0, STATUS_ADDR, 3'(size), '0, value, response);
      if (response != ERROR) fail($sformatf("STATUS read of size %0d got response %0d", size, response));
      ahb_access(1'b1, 12'h030, 3'(size), '0, value, response);
      if (response != ERROR) fail($sformatf("unmapped write of size %0d got response %0d", size, response));
    end
    reg_expect(THRESH_ADDR, 32'h0, 32'hFFFF_FFFF, "THRESH after refused writes");

    // back to back, a read right after a write of one register and a core register behind a copy
    ahb_acquire();
    ahb_pipelined = 1'b1;
    xfer_write = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
    xfer_addr = '{THRESH_ADDR, THRESH_ADDR, SCRAMBLE_ADDR, STATUS_ADDR, SCRAMBLE_ADDR, MIDAMBLE_ADDR, SLOT_ADDR, ID_ADDR};
    xfer_size = '{3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2};
    xfer_wdata = '{32'h5C, 32'h0, 32'h1234, 32'h0, 32'h0, 32'hCAFE_F00D, 32'h0, 32'h0};
    ahb_run(8);
    ahb_pipelined = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (xfer_resp[i] != OKAY) fail($sformatf("back-to-back transfer %0d got response %0d", i, xfer_resp[i]));
    end
    if (xfer_rdata[1] != 32'h5C) fail($sformatf("read after write of THRESH returns %h", xfer_rdata[1]));
    if ((xfer_rdata[3] & 32'hFFFD_FFFF) != '0) fail($sformatf("back-to-back STATUS read returns %h", xfer_rdata[3]));
    if (xfer_rdata[4] != 32'h1234) fail($sformatf("SCRAMBLE read back %h", xfer_rdata[4]));
    if (xfer_rdata[6] != '0) fail($sformatf("SLOT read back %h", xfer_rdata[6]));
    if (xfer_rdata[7] != ID_VALUE) fail($sformatf("ID read back %h", xfer_rdata[7]));

    // a status event, cleared by writing ones, with the interrupt only where enabled
    irq_enable = 32'h0;
    reg_write(IRQ_EN_ADDR, 32'h0);
    reg_write(CTRL_ADDR, 32'h1);
    jd_push_slot(0, 16'h7777, 2, 1);
    wait_decisions_taken(20.0);
    value = '0;
    for (int tries = 0; tries < 50 && value[6:0] == '0; tries++) status_read(value);
    if (value[6:0] != SHORT && value[6:0] != (SHORT | STALE)) begin
      fail($sformatf("two-word slot leaves STATUS[6:0] %b", value[6:0]));
    end
    repeat (40) @(posedge hclk);
    if (ahb_irq !== 1'b0) fail("ahb_irq high with IRQ_EN clear");
    reg_write(IRQ_EN_ADDR, {25'd0, ~value[6:0]});
    repeat (40) @(posedge hclk);
    if (ahb_irq !== 1'b0) fail("ahb_irq high for an event whose enable is clear");
    irq_enable = 32'h7F;
    reg_write(IRQ_EN_ADDR, irq_enable);
    repeat (40) @(posedge hclk);
    if (ahb_irq !== 1'b1) fail("ahb_irq low with an enabled event");
    reg_write(STATUS_ADDR, 32'h0);
    reg_expect(STATUS_ADDR, {25'd0, value[6:0]}, 32'h7F, "STATUS after writing zeros");
    reg_write(STATUS_ADDR, 32'hFFFF_FF80);
    reg_expect(STATUS_ADDR, {25'd0, value[6:0]}, 32'h7F, "STATUS after writing read-only bits");
    reg_write(STATUS_ADDR, 32'h7F);
    reg_expect(STATUS_ADDR, 32'h0, 32'h7F, "STATUS after clearing");
    repeat (40) @(posedge hclk);
    if (ahb_irq !== 1'b0) fail("ahb_irq stays high after clearing");

    // core registers during a core reset, and an access caught by the reset
    @(posedge core_clk);
    #(random_below(7000) * 0.001);
    core_rst_n = 1'b0;
    repeat (6) @(posedge hclk);
    ahb_access(1'b0, STATUS_ADDR, 3'd2, '0, value, response);
    if (response != ERROR) fail("STATUS read during core reset not answered with ERROR");
    ahb_access(1'b1, STATUS_ADDR, 3'd2, 32'h7F, value, response);
    if (response != ERROR) fail("STATUS write during core reset not answered with ERROR");
    ahb_access(1'b0, SLOT_ADDR, 3'd2, '0, value, response);
    if (response != ERROR) fail("SLOT read during core reset not answered with ERROR");
    reg_write(THRESH_ADDR, 32'h33);
    reg_expect(THRESH_ADDR, 32'h33, 32'hFFFF_FFFF, "THRESH during core reset");
    #(16 * link_period);
    @(posedge core_clk);
    #(0.4);
    core_rst_n = 1'b1;
    status_read(value);
    if ((value & 32'hFFFD_FFFF) != '0) fail($sformatf("STATUS after core reset is %h", value));
    reg_expect(SLOT_ADDR, 32'h0, 32'hFFFF_FFFF, "SLOT after core reset");
    for (int delay = 0; delay < 6; delay++) begin
      fork
        begin
          ahb_access(1'b0, STATUS_ADDR, 3'd2, '0, value, response);
          if (response == ERROR) begin
            note($sformatf("STATUS read ended with ERROR when the core reset came %0d cycles after it", delay));
          end
        end
        begin
          repeat (delay + 1) @(posedge hclk);
          #(1.3);
          core_rst_n = 1'b0;
        end
      join
      #(16 * link_period);
      @(posedge core_clk);
      #(0.4);
      core_rst_n = 1'b1;
      status_read(value);
    end
    reg_expect(THRESH_ADDR, 32'h33, 32'hFFFF_FFFF, "THRESH after core resets");
    reg_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID at the end");
  endtask

  // reset of the link alone while chips flow, with chip 0 in the first cycle after release
  task automatic test_reset_link();
    case_limit = 2;
    link_spacing = link_fast_spacing;
    load_case(case_name);
    arm_case_records();
    fork
      jd_natural(0, 1'b1, 0);
      gate_link();
    join_none
    start_case_traffic(1'b0);
    wait_arm(mid_arm[0], 300.0, "midamble record of slot 0");
    wait_link(1, 30);
    #(random_below(30000) * 0.001);
    link_rst_n = 1'b0;
    smp_valid = 1'b0;
    freeze_arms_before(1);
    offset_known = 1'b0;
    offset_lo = 0;
    offset_hi = 1;
    #(20 * link_period);
    @(posedge link_clk);
    #(0.4);
    link_rst_n = 1'b1;

    // a bus access and a decision slot right after the release, chip 0 in the first link cycle
    fork
      begin
        logic [31:0] value;
        int response;
        ahb_aligned = 1'b1;
        ahb_access(1'b0, STATUS_ADDR, 3'd2, '0, value, response);
        if (response != OKAY) fail("STATUS read just after the link reset not OKAY");
      end
      begin
        if (!fast_refine) link_spacing = REAL_SPACING;
        jd_push_slot(case_dec[0], 0, DEC_WORDS, DEC_WORDS - 1);
        wait_decisions_taken(50.0);
        dec_taken[0] = 1'b1;
        wait_arm(ref_arm[0], 250.0, "refined record of slot 0");
        link_spacing = link_fast_spacing;
      end
    join
    finish_case(real'(case_slots) * 250.0);
    check_slot_register(design_slot(case_slots - 1), design_slot(last_decided()));
  endtask

  // reset of the core alone during a refined record, with traffic on every port
  task automatic test_reset_core();
    case_limit = 2;
    link_spacing = link_fast_spacing;
    load_case(case_name);
    arm_case_records();
    fork
      jd_natural(0, 1'b1, -1);
      gate_link();
    join_none
    start_case_traffic(1'b0);
    wait_refined_words(100, 300.0);
    status_polling = 1'b1;
    fork
      begin
        logic [31:0] value;
        int response;
        while (status_polling) ahb_access(1'b0, STATUS_ADDR, 3'd2, '0, value, response);
      end
    join_none
    repeat (3) @(posedge hclk);
    #(random_below(10000) * 0.001);
    core_rst_n = 1'b0;
    jd_epoch++;
    jd_flush();
    cancel_pending();
    link_gate = 1 << 30;
    #(20 * link_period);
    status_polling = 1'b0;

    // the core joins at the next slot start, which carries case slot 0 again
    link_slot_base = link_slot + 1;
    slot_offset = 0;
    offset_known = 1'b1;
    arm_case_records();
    @(posedge core_clk);
    #(0.4);
    core_rst_n = 1'b1;
    jd_push_slot(case_dec[0], 16'h7777, DEC_WORDS, DEC_WORDS - 1);
    fork
      jd_natural(0, 1'b1, -1);
      gate_link();
    join_none
    begin
      logic [31:0] value;
      int response;
      ahb_aligned = 1'b1;
      ahb_access(1'b0, STATUS_ADDR, 3'd2, '0, value, response);
      note($sformatf("STATUS read in the first cycle after the core reset: response %0d", response));
      if (response == OKAY && (value[6:0] & ~STALE) != '0) fail($sformatf("STATUS after core reset is %h", value));
    end
    wait_decisions_taken(100.0);
    expect_status(STALE, 200.0, "decision slot offered in the first cycle after core reset");
    finish_case(real'(case_slots) * 250.0);
    check_slot_register(case_slots - 1, last_decided());
  endtask

  // reset of the fabric alone during a refined record, with the link paused between slots
  task automatic test_reset_fabric();
    case_limit = 2;
    link_spacing = link_fast_spacing;
    load_case(case_name);
    arm_case_records();
    fork
      jd_natural(0, 1'b1, 0);
      gate_link();
    join_none
    start_case_traffic(1'b0);
    wait_arm(mid_arm[0], 300.0, "midamble record of slot 0");
    wait_link(0, 862);
    link_hold = 1'b1;
    #(core_drive);
    jd_push_slot(case_dec[0], 0, DEC_WORDS, DEC_WORDS - 1);
    wait_decisions_taken(50.0);
    dec_taken[0] = 1'b1;
    wait_refined_words(100, 200.0);
    fork
      begin
        logic [31:0] value;
        int response;
        ahb_access(1'b0, STATUS_ADDR, 3'd2, '0, value, response);
      end
    join_none
    repeat (2) @(posedge hclk);
    #(random_below(10000) * 0.001);
    hresetn = 1'b0;
    freeze_arms_before(1);
    offset_known = 1'b0;
    offset_lo = 0;
    offset_hi = 1;
    #(20 * hclk_period);
    release_fabric();

    // a bus access in the first cycle that the slave takes after the release, and a decision slot
    fork
      begin
        @(posedge core_clk);
        #(0.2);
        jd_push_slot(case_dec[0], 16'h7777, DEC_WORDS, DEC_WORDS - 1);
      end
    join_none
    reg_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after the fabric reset");
    reg_expect(THRESH_ADDR, 32'h20, 32'hFFFF_FFFF, "THRESH after the fabric reset");
    reg_expect(SCRAMBLE_ADDR, 32'h0, 32'hFFFF_FFFF, "SCRAMBLE after the fabric reset");
    reg_expect(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, "CTRL after the fabric reset");
    reg_expect(IRQ_EN_ADDR, 32'h0, 32'hFFFF_FFFF, "IRQ_EN after the fabric reset");
    configure(1'b0);
    wait_arm(ref_arm[0], 250.0, "refined record of slot 0");
    expect_status(STALE, 100.0, "decision slot offered in the first cycle after the fabric reset");
    if (verbose) begin
      logic [31:0] value;
      status_read(value);
      note($sformatf("STATUS %h after the configuration is written again", value));
    end
    // RUN was cleared, so the core rejoins at the next slot start, which carries case slot 1 again
    link_slot_base = link_slot;
    link_hold = 1'b0;
    finish_case(real'(case_slots) * 250.0);
    check_slot_register(design_slot(case_slots - 1), design_slot(last_decided()));
  endtask

  // each reset at its minimum length, swept across a chip's crossing and a STATUS read. The
  // previous slot's midamble record has left by chip 300, and a core reset at chip 700 cuts
  // the current one.
  task automatic reset_iteration(int kind, int delay, int chip);
    logic [31:0] value;
    int response;
    bit core_hit;
    bit link_hit;
    bit fabric_hit;
    int last;
    int arm;
    longint unsigned started;
    core_hit = kind == 1 || kind == 3;
    link_hit = kind == 0 || kind == 3;
    fabric_hit = kind == 2 || kind == 3;
    last = last_mid_slot;
    wait_link_chip(chip);
    @(posedge link_clk);
    fork
      begin
        @(posedge hclk);
        #(hclk_drive);
        started = cycle;
        ahb_access(1'b0, STATUS_ADDR, 3'd2, '0, value, response);
        if (verbose) note($sformatf("STATUS read of reset kind %0d delay %0d took %0d core cycles, response %0d",
                                    kind, delay, cycle - started, response));
        if (response == OKAY && (value[6:0] & ~STALE) != '0) begin
          fail($sformatf("STATUS %h read across a reset", value));
        end
      end
      begin
        #(delay * core_period + 0.3);
        if (core_hit) core_rst_n = 1'b0;
        if (link_hit) begin
          link_rst_n = 1'b0;
          smp_valid = 1'b0;
        end
        if (fabric_hit) hresetn = 1'b0;
        if (core_hit) begin
          jd_flush();
          cancel_pending();
        end
        fork
          begin
            if (core_hit || link_hit) begin
              #(16 * link_period);
              core_rst_n = 1'b1;
              link_rst_n = 1'b1;
            end
          end
          begin
            if (fabric_hit) begin
              #(16 * hclk_period);
              hresetn = 1'b1;
            end
          end
        join
      end
    join
    if (fabric_hit) begin
      @(posedge hclk);
      configure(1'b1);
    end
    if (core_hit) begin
      arm = arm_repeat_mid(0, 0, 1'b0);
    end else begin
      cancel_pending();
      arm = arm_repeat_mid(last + 1, last + 2, 1'b0);
    end
    wait_arm(arm, 300.0, $sformatf("midamble record after reset kind %0d delay %0d", kind, delay));
    expect_clean_status($sformatf("after reset kind %0d delay %0d", kind, delay));
  endtask

  task automatic test_reset_min();
    int arm;
    start_repeat_traffic();
    arm = arm_repeat_mid(0, 0, 1'b0);
    wait_arm(arm, 200.0, "first midamble record");
    for (int delay = 0; delay < LINK_SWEEP; delay++) reset_iteration(0, delay, 300);
    for (int delay = 0; delay < CORE_SWEEP; delay++) reset_iteration(1, delay, 700);
    for (int delay = 0; delay < FABRIC_SWEEP; delay++) reset_iteration(2, delay, 300);
    for (int delay = 0; delay < CORE_SWEEP; delay++) reset_iteration(3, delay, 300);
    link_run = 1'b0;
  endtask

  // about 550 chips at random spacing meet each refinement's read stream, which starts at a
  // different phase in each slot, and the ring still holds the slot being refined
  task automatic test_ring_sweep();
    int mids [0:5];
    int refined;
    logic [31:0] value;
    link_period = 32.552 * 1.007;
    start_repeat_traffic();
    for (int k = 0; k < 6; k++) mids[k] = arm_repeat_mid(k, k, 1'b0);
    for (int k = 0; k < 3; k++) begin
      wait_arm(mids[k], 400.0, $sformatf("midamble record of slot %0d", k));
      wait_link(k + 1, 0);
      core_wait(1 + 11 * k);
      link_spacing_lo = 3;
      link_spacing_hi = 7;
      link_gate = (k + 1) * SLOT_CHIPS + 600;
      refined = arm_repeat_ref(k, k == 0 ? FULL : TAPS);
      jd_push_slot(case_dec[0], k, DEC_WORDS, DEC_WORDS - 1);
      wait_arm(refined, 250.0, $sformatf("refined record of slot %0d", k));
      link_spacing_hi = 0;
      if (k < 2) link_gate = 1 << 30;
    end

    // RUN cleared at chip 600 of slot 3, so slot 4 starts at ring index 120 (no multiple of
    // 32), and it is refined as the older of the two open slots after the midamble record of slot 5
    wait_link(3, 599);
    wait_arm(mids[3], 100.0, "midamble record of slot 3");
    reg_write(CTRL_ADDR, 32'h0);
    core_wait(100);
    status_read(value);
    if (value[16] !== 1'b0) fail($sformatf("STATUS %h: still joined after CTRL.RUN was cleared", value));
    reg_write(CTRL_ADDR, 32'h1);
    link_gate = 5 * SLOT_CHIPS + 540;
    wait_arm(mids[4], 200.0, "midamble record of slot 4, after the core rejoined");
    wait_arm(mids[5], 200.0, "midamble record of slot 5");
    refined = arm_repeat_ref(4, TAPS);
    jd_push_slot(case_dec[0], 4, DEC_WORDS, DEC_WORDS - 1);
    wait_arm(refined, 250.0, "refined record of slot 4, the older open slot");
    link_run = 1'b0;
    link_gate = 1 << 30;
    core_wait(3000);
    expect_clean_status("after the sweep");
  endtask

  // register bridge

  // A core-register access waits at most ACCESS_ALONE_LIMIT cycles on an idle bridge, and
  // ACCESS_LIMIT cycles behind the copy under way and all ten configuration words, each of up
  // to ten cycles.
  localparam int ACCESS_ALONE_LIMIT = 6;
  localparam int ACCESS_LIMIT = 115;

  // writes one configuration register again and again from chip 100 to chip 519 of a link slot,
  // with the given idle cycles between writes, and MIDAMBLE2 once at chip 160
  task automatic rewrite_config(int slot, logic [11:0] address, logic [31:0] value, int idle, logic [31:0] midamble);
    int gap;
    int writes;
    bit midamble_due;
    bit data_due;
    logic [31:0] data;
    ahb_acquire();
    while (!link_past(slot, 99)) @(posedge hclk);
    #(hclk_drive);
    gap = 0;
    writes = 0;
    midamble_due = 1'b1;
    data_due = 1'b0;
    data = '0;
    while (!link_past(slot, 519) || data_due) begin
      ahb_hwdata = data_due ? data : random32();
      data_due = 1'b0;
      if (link_past(slot, 519) || gap > 0) begin
        if (gap > 0) gap--;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end else begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'd2;
        if (midamble_due && link_past(slot, 159)) begin
          ahb_haddr = MIDAMBLE_ADDR + 12'h8;
          data = midamble;
          midamble_due = 1'b0;
        end else begin
          ahb_haddr = address;
          data = value;
        end
        data_due = 1'b1;
        gap = idle;
        writes++;
      end
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("configuration write not taken at once");
      #(hclk_drive);
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_lock = 1'b0;
    if (midamble_due) fail($sformatf("MIDAMBLE2 not written in link slot %0d", slot));
    note($sformatf("link slot %0d: 0x%03h written %0d times, %0d idle cycles apart, MIDAMBLE2 once at chip 160",
                   slot, address, writes, idle));
  endtask

  // a STATUS read behind the given configuration writes, all back to back; returns its wait states
  task automatic timed_status_read(int count, logic [11:0] addresses [0:9], logic [31:0] values [0:9],
                                   output int waits, output logic [31:0] value);
    bit data_due;
    logic [31:0] data;
    ahb_acquire();
    hclk_tick();
    data_due = 1'b0;
    data = '0;
    for (int i = 0; i <= count; i++) begin
      ahb_hwdata = data_due ? data : random32();
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hsize = 3'd2;
      ahb_hwrite = i < count;
      ahb_haddr = i < count ? addresses[i] : STATUS_ADDR;
      data = i < count ? values[i] : '0;
      data_due = i < count;
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1) fail("configuration write not taken at once");
      #(hclk_drive);
    end
    ahb_hwdata = random32();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_read_phase = 1'b1;
    waits = 0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && waits < 500) begin
      waits++;
      @(posedge hclk);
    end
    value = ahb_hrdata;
    if (ahb_hresp !== 1'b0) fail("STATUS read behind copies ends with ERROR");
    #(hclk_drive);
    ahb_read_phase = 1'b0;
    ahb_lock = 1'b0;
  endtask

  // IRQ_EN and THRESH rewritten in turn through link slots 0 to 3, each slot from the old
  // MIDAMBLE2, which the write at chip 160 must replace before the midamble run at chip 496
  task automatic test_copy_order();
    int mids [0:3];
    logic [11:0] rewritten [0:3];
    int idle [0:3];
    logic [31:0] old_midamble;
    logic [11:0] addresses [0:9];
    logic [31:0] values [0:9];
    logic [31:0] value;
    int waits;
    int worst;
    load_case(case_name);
    link_repeat = 1'b1;
    link_spacing = link_fast_spacing;
    configure(1'b1);
    old_midamble = ~cfg_mem[6];
    reg_write(MIDAMBLE_ADDR + 12'h8, old_midamble);
    rewritten = '{IRQ_EN_ADDR, THRESH_ADDR, IRQ_EN_ADDR, THRESH_ADDR};
    idle = '{0, 0, 4, 8};
    for (int k = 0; k < 4; k++) mids[k] = arm_repeat_mid(k, k, 1'b0);
    #(4000.0);
    link_run = 1'b1;
    for (int k = 0; k < 4; k++) begin
      rewrite_config(k, rewritten[k], rewritten[k] == THRESH_ADDR ? 32'h0 : irq_enable, idle[k], cfg_mem[6]);
      wait_arm(mids[k], 100.0, $sformatf("midamble record of slot %0d", k));
      reg_write(MIDAMBLE_ADDR + 12'h8, k < 3 ? old_midamble : cfg_mem[6]);
    end
    link_run = 1'b0;
    core_wait(3000);
    expect_clean_status("after the rewrites");

    // wait states of a core-register access, alone and behind every configuration word
    addresses = '{CTRL_ADDR, THRESH_ADDR, COV_SHIFT_ADDR, DIR_FLOOR_ADDR, SCRAMBLE_ADDR, IRQ_EN_ADDR,
                  MIDAMBLE_ADDR, MIDAMBLE_ADDR + 12'h4, MIDAMBLE_ADDR + 12'h8, MIDAMBLE_ADDR + 12'hC};
    values = '{32'h1, 32'h0, cfg_mem[1], cfg_mem[2], cfg_mem[3], irq_enable, cfg_mem[4], cfg_mem[5], cfg_mem[6],
               cfg_mem[7]};
    worst = 0;
    for (int k = 0; k < 16; k++) begin
      repeat (8) @(posedge hclk);
      repeat (k) @(posedge core_clk);
      timed_status_read(0, addresses, values, waits, value);
      if (waits > worst) worst = waits;
      if (value[17] !== 1'b1 || value[6:0] !== '0) fail($sformatf("STATUS read alone returns %h", value));
    end
    note($sformatf("STATUS read on an idle bridge: at most %0d wait states in 16 reads", worst));
    if (worst > ACCESS_ALONE_LIMIT) fail($sformatf("STATUS read alone waits %0d cycles", worst));
    worst = 0;
    for (int k = 0; k < 16; k++) begin
      repeat (k) @(posedge core_clk);
      timed_status_read(10, addresses, values, waits, value);
      if (waits > worst) worst = waits;
      if (value[17] !== 1'b1 || value[6:0] !== '0) fail($sformatf("STATUS read behind copies returns %h", value));
    end
    note($sformatf("STATUS read behind ten configuration writes: at most %0d wait states in 16 reads", worst));
    if (worst > ACCESS_LIMIT) fail($sformatf("STATUS read behind copies waits %0d cycles", worst));
  endtask

  // each reset asserted at points half a clock period apart across a STATUS read, so that some
  // fall between edges in the cycle of core_done or take, which the bridge's checks watch
  task automatic test_reset_edges();
    logic [31:0] value;
    int response;
    int errors_seen;
    load_case(case_name);
    configure(1'b0);

    // core reset across the fabric side's wait for the answer
    errors_seen = 0;
    for (int step = 0; step < 20; step++) begin
      fork
        begin
          ahb_access(1'b0, STATUS_ADDR, 3'd2, '0, value, response);
          if (response == ERROR) begin
            errors_seen++;
          end else if (response != OKAY || value[17] !== 1'b1 || value[6:0] !== '0) begin
            fail($sformatf("STATUS read across a core reset %0.1f ns after its start: response %0d, word %h",
                           1.3 + step * hclk_period / 2.0, response, value));
          end
        end
        begin
          @(posedge hclk);
          #(1.3 + step * hclk_period / 2.0);
          core_rst_n = 1'b0;
        end
      join
      #(16 * link_period);
      @(posedge core_clk);
      #(0.4);
      core_rst_n = 1'b1;
      status_read(value);
    end
    note($sformatf("%0d of 20 STATUS reads across a core reset ended with ERROR, the others with the word read",
                   errors_seen));

    // fabric reset across the core side's take
    for (int step = 0; step < 24; step++) begin
      fork
        ahb_access(1'b0, STATUS_ADDR, 3'd2, '0, value, response);
        begin
          @(posedge hclk);
          #(1.3 + step * core_period / 2.0);
          hresetn = 1'b0;
        end
      join
      #(16 * hclk_period);
      release_fabric();
      repeat (2) hclk_tick();
      reg_expect(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID after a fabric reset across a transfer");
      status_read(value);
      if (value[6:0] !== '0) fail($sformatf("STATUS %h after a fabric reset across a transfer", value));
    end
    configure(1'b0);
  endtask

  // leave in mid-slot: case slot 0 is refined, and the decisions of case slot 1 are taken as
  // soon as its midamble record has left, long before its chip 854. The link stops at chip
  // leave_chip of slot 1, the core leaves, and slot 1 must be dropped, never refined.

  int leave_chip;
  int rejoin_cycles;
  int abandon_arm_mid;
  int abandon_arm_ref;

  task automatic abandon_setup();
    case_limit = 2;
    link_repeat = 1'b0;
    link_spacing = link_fast_spacing;
    link_spacing_hi = 0;
    link_hold = 1'b0;
    tap_ready_percent = 100;
    jd_gap_max = 0;
    load_case(case_name);
    if (case_dec[0] < 0 || case_dec[1] < 0) begin
      fail("the case has no decisions for slots 0 and 1");
      finish_bench();
    end
    leave_chip = 600 + random_below(201);
    rejoin_cycles = 500 + random_below(19501);
    void'($value$plusargs("leave_chip=%d", leave_chip));
    void'($value$plusargs("rejoin_cycles=%d", rejoin_cycles));
    for (int c = 0; c < 2; c++) begin
      mid_arm[c] = arm_record(case_mid_rec[c], c, 1'b0, c, c, FULL, 1'b0);
      ref_arm[c] = arm_record(case_ref_rec[c], c, 1'b0, c, c, FULL, 1'b0);
    end
    arm_state[ref_arm[1]] = CANCELLED;
  endtask

  // slot 0 refined with the link held at its chip 860, then slot 1 up to the leave
  task automatic abandon_lead_in(bit offer_slot1);
    link_gate = 540;
    start_case_traffic(1'b0);
    wait_arm(mid_arm[0], 300.0, "midamble record of slot 0");
    #(core_drive);
    jd_push_slot(case_dec[0], 0, DEC_WORDS, DEC_WORDS - 1);
    wait_decisions_taken(50.0);
    link_gate = 860;
    wait_arm(ref_arm[0], 250.0, "refined record of slot 0");
    link_gate = SLOT_CHIPS + 540;
    wait_arm(mid_arm[1], 300.0, "midamble record of slot 1");
    if (offer_slot1) begin
      #(core_drive);
      jd_push_slot(case_dec[1], 1, DEC_WORDS, DEC_WORDS - 1);
      wait_decisions_taken(50.0);
      core_wait(20);
      if (dec_ready !== 1'b0) fail("dec_ready high while slot 1 waits for its chip 854");
    end
    link_gate = SLOT_CHIPS + leave_chip;
    wait_link(1, leave_chip - 1);
    core_wait(200);
    link_gate = SLOT_CHIPS + 540;
    note($sformatf("the core leaves after chip %0d of slot 1", leave_chip - 1));
  endtask

  // dec_ready must rise soon after the leave, as after any drop, not after a run of slot 1
  task automatic expect_ready_after_leave(string what);
    int waited;
    waited = 0;
    while (dec_ready !== 1'b1 && waited < 1500) begin
      core_wait(1);
      waited++;
    end
    if (dec_ready !== 1'b1) begin
      fail($sformatf("%s: dec_ready still low %0d core cycles after the leave", what, waited));
    end else begin
      note($sformatf("%s: dec_ready high %0d core cycles after the leave", what, waited));
    end
  endtask

  // The link sends case slot 1 again from chip 0, as slot 2, and its refined record must equal
  // the case's: covariances, directions and the refined noise estimate carry slot 0's run
  // alone. Its midamble record is checked by header only, since its threshold takes the noise
  // of slot 1's midamble run. A link reset restarts the slot framing; otherwise the link
  // first ends its slot 1.
  task automatic abandon_rejoin(bit restart_link);
    abandon_arm_mid = arm_record(case_mid_rec[1], 1, 1'b0, 2, 2, HEADER, 1'b0);
    abandon_arm_ref = arm_record(case_ref_rec[1], 1, 1'b0, 2, 2, FULL, 1'b0);
    if (restart_link) link_slot_base++;
    wait_arm(abandon_arm_mid, 300.0, "midamble record of the slot after the leave");
    #(core_drive);
    jd_push_slot(case_dec[1], 2, DEC_WORDS, DEC_WORDS - 1);
    wait_decisions_taken(50.0);
    link_gate = SLOT_CHIPS + 860;
    wait_arm(abandon_arm_ref, 250.0, "refined record of the slot after the leave");
    link_run = 1'b0;
    link_gate = 1 << 30;
    core_wait(3000);
    expect_clean_status("after the slot that follows the leave");
    check_slot_register(2, 2);
  endtask

  task automatic link_leave(int link_cycles);
    link_rst_n = 1'b0;
    smp_valid = 1'b0;
    repeat (link_cycles) @(posedge link_clk);
    #(0.4);
    link_rst_n = 1'b1;
  endtask

  task automatic test_abandon_link();
    abandon_setup();
    abandon_lead_in(1'b1);
    fork
      link_leave(16);
      expect_ready_after_leave("link reset");
    join
    expect_status(STALE, 50.0, "slot 1 abandoned by a link reset");
    abandon_rejoin(1'b0);
  endtask

  task automatic test_abandon_run();
    abandon_setup();
    abandon_lead_in(1'b1);
    reg_write(CTRL_ADDR, 32'h0);
    fork
      core_wait(rejoin_cycles);
      expect_ready_after_leave("CTRL.RUN cleared");
    join
    reg_write(CTRL_ADDR, 32'h1);
    note($sformatf("CTRL.RUN set again %0d core cycles after it was cleared", rejoin_cycles));
    expect_status(STALE, 50.0, "slot 1 abandoned by CTRL.RUN cleared");
    abandon_rejoin(1'b1);
  endtask

  task automatic test_abandon_fabric();
    abandon_setup();
    abandon_lead_in(1'b1);
    fork
      begin
        hresetn = 1'b0;
        repeat (16) @(posedge hclk);
        release_fabric();
        configure(1'b0);
      end
      expect_ready_after_leave("fabric reset");
    join
    expect_status(STALE, 50.0, "slot 1 abandoned by a fabric reset");
    abandon_rejoin(1'b1);
  endtask

  // the core stays out for two slots at the link's rate: held decisions are dropped at once
  // with a link reset held, and decisions offered after CTRL.RUN is cleared are dropped too
  task automatic abandon_stay_end();
    link_run = 1'b0;
    link_gate = 1 << 30;
    core_wait(3000);
    expect_clean_status("after the core stayed out");
    check_slot_register(1, 0);
  endtask

  task automatic test_abandon_link_out();
    abandon_setup();
    abandon_lead_in(1'b1);
    fork
      link_leave(2 * SLOT_CHIPS * link_spacing);
      begin
        expect_ready_after_leave("link reset held");
        expect_status(STALE, 50.0, "slot 1 abandoned while the link reset is held");
        if (link_rst_n !== 1'b0) fail("the link reset ended before the drop was seen");
      end
    join
    abandon_stay_end();
  endtask

  task automatic test_abandon_run_out();
    logic [31:0] value;
    abandon_setup();
    abandon_lead_in(1'b0);
    reg_write(CTRL_ADDR, 32'h0);
    status_read(value);
    if (value[16] !== 1'b0) fail($sformatf("STATUS %h: still joined after CTRL.RUN was cleared", value));
    jd_push_slot(case_dec[1], 1, DEC_WORDS, DEC_WORDS - 1);
    wait_decisions_taken(50.0);
    expect_ready_after_leave("decisions offered with CTRL.RUN at 0");
    expect_status(STALE, 50.0, "decisions of slot 1 offered after it was abandoned");
    #(2 * SLOT_CHIPS * link_spacing * link_period);
    if (dec_ready !== 1'b1) fail("dec_ready low while the core stays out");
    abandon_stay_end();
  endtask

  // Slot 0's refined record is held on tap_ready in its direction words, so the record is
  // still under way at chip 495 of slot 1 and slot 1's midamble window waits for its run.
  // The core leaves while the window waits, by a link reset or with +leave=run by CTRL.RUN
  // cleared: the window is discarded, with no record of slot 1 and no STATUS.MISSED, and
  // decisions of slot 1 offered later are stale.
  task automatic test_abandon_pending();
    string leave;
    logic [31:0] value;
    leave = "link";
    void'($value$plusargs("leave=%s", leave));
    if (leave != "link" && leave != "run") fail($sformatf("unknown leave %s", leave));
    abandon_setup();
    arm_state[mid_arm[1]] = CANCELLED;
    link_gate = 540;
    start_case_traffic(1'b0);
    wait_arm(mid_arm[0], 300.0, "midamble record of slot 0");
    #(core_drive);
    jd_push_slot(case_dec[0], 0, DEC_WORDS, DEC_WORDS - 1);
    wait_decisions_taken(50.0);
    link_gate = 860;
    wait_refined_words(MID_WORDS, 250.0);
    tap_force_low = 1'b1;

    link_gate = SLOT_CHIPS + leave_chip;
    wait_link(1, leave_chip - 1);
    core_wait(200);
    link_gate = SLOT_CHIPS + 540;
    if (arm_state[ref_arm[0]] != PENDING) fail("refined record of slot 0 ended before the leave");
    note($sformatf("the core leaves after chip %0d of slot 1 with slot 0's refined record held", leave_chip - 1));
    if (leave == "run") begin
      reg_write(CTRL_ADDR, 32'h0);
      status_read(value);
      if (value[16] !== 1'b0) fail($sformatf("STATUS %h: still joined after CTRL.RUN was cleared", value));
    end else begin
      link_leave(16);
    end
    tap_force_low = 1'b0;
    wait_arm(ref_arm[0], 100.0, "refined record of slot 0 after the leave");

    jd_push_slot(case_dec[1], 1, DEC_WORDS, DEC_WORDS - 1);
    wait_decisions_taken(50.0);
    expect_ready_after_leave("decisions of slot 1 offered after its window was discarded");
    expect_status(STALE, 50.0, "slot 1 abandoned with its midamble window pending");
    if (leave == "run") reg_write(CTRL_ADDR, 32'h1);
    abandon_rejoin(leave == "run");
  endtask

  // All three resets are asserted together, and core_rst_n is released 1 to 2 hclk periods after
  // hresetn, wherever the core edges fall. Every configuration register is written from the third
  // hclk cycle after hresetn rises, one write every two cycles, so the copies start while the
  // bridge opens. A copy that the bridge loses leaves its register at the reset value, which slot
  // 0's records show. Cases dir_restart and levels alternate, and each of their words differs
  // from its reset value, but a lost DIR_FLOOR changes a record of levels only.
  localparam int RELEASE_RUNS = 25;

  task automatic release_writes(logic [11:0] addresses [0:9], logic [31:0] values [0:9]);
    ahb_acquire();
    repeat (2) @(posedge hclk);
    #(hclk_drive);
    for (int i = 0; i < 10; i++) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      ahb_haddr = addresses[i];
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1) fail($sformatf("write of 0x%03h after the release not taken at once", addresses[i]));
      #(hclk_drive);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 12'(random32());
      ahb_hwdata = values[i];
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("write of 0x%03h after the release not answered OKAY", addresses[i]));
      end
      #(hclk_drive);
      ahb_hwdata = random32();
    end
    ahb_lock = 1'b0;
  endtask

  // distance of the core clock's phase at a time from the phase asked for, both within one period
  function automatic real phase_gap(realtime core_edge, realtime at, real period, real target);
    real phase;
    real gap;
    phase = period - (at - core_edge) + period * $floor((at - core_edge) / period);
    if (phase >= period) phase -= period;
    gap = phase > target ? phase - target : target - phase;
    return gap < period - gap ? gap : period - gap;
  endfunction

  task automatic test_reset_release();
    string names [0:1];
    logic [11:0] addresses [0:9];
    logic [31:0] values [0:9];
    logic [31:0] value;
    real offset;
    realtime released;
    realtime edge_at;
    realtime core_edge_at;
    real core_measured;
    real target;
    int best;
    realtime core_phase;
    realtime link_phase;
    int tries;
    int midamble_arm;
    int refined_arm;
    names = '{"dir_restart", "levels"};
    addresses = '{THRESH_ADDR, COV_SHIFT_ADDR, DIR_FLOOR_ADDR, SCRAMBLE_ADDR, MIDAMBLE_ADDR, MIDAMBLE_ADDR + 12'h4,
                  MIDAMBLE_ADDR + 12'h8, MIDAMBLE_ADDR + 12'hC, IRQ_EN_ADDR, CTRL_ADDR};
    case_limit = 1;
    link_repeat = 1'b0;
    link_spacing = link_fast_spacing;
    link_spacing_hi = 0;
    link_hold = 1'b0;
    tap_ready_percent = 100;
    jd_gap_max = 0;
    for (int k = 0; k < RELEASE_RUNS; k++) begin
      case_name = names[k % 2];
      load_case(case_name);
      values = '{cfg_mem[0], cfg_mem[1], cfg_mem[2], cfg_mem[3], cfg_mem[4], cfg_mem[5], cfg_mem[6], cfg_mem[7],
                 irq_enable, 32'h1};

      // all resets together
      link_run = 1'b0;
      core_wait(200);
      jd_epoch++;
      jd_flush();
      core_rst_n = 1'b0;
      link_rst_n = 1'b0;
      hresetn = 1'b0;
      smp_valid = 1'b0;
      #(16 * link_period);
      arm_count = 0;
      offset_known = 1'b1;
      slot_offset = 0;
      link_gate = 1 << 30;
      link_slot_base = link_slot;
      midamble_arm = arm_record(case_mid_rec[0], 0, 1'b0, 0, 0, FULL, 1'b0);
      refined_arm = arm_record(case_ref_rec[0], 0, 1'b0, 0, 0, FULL, 1'b0);

      // The offset steps from one hclk period to two, and the release takes the hclk edge whose
      // next core edge comes nearest the phase asked for, so that the 25 iterations meet each of
      // the 25 core phases that hclk can see once. The link clock's phase drifts freely.
      offset = hclk_period * (1.0 + real'(k) / real'(RELEASE_RUNS - 1));
      @(posedge hclk);
      edge_at = $realtime;
      @(posedge core_clk);
      core_edge_at = $realtime;
      @(posedge core_clk);
      core_measured = $realtime - core_edge_at;
      target = core_measured * (real'((7 * k) % RELEASE_RUNS) + 0.5) / real'(RELEASE_RUNS);
      best = 2;
      for (int n = 2; n < 2 + 25; n++) begin
        if (phase_gap(core_edge_at, edge_at + n * hclk_period + 0.4, core_measured, target) <
            phase_gap(core_edge_at, edge_at + best * hclk_period + 0.4, core_measured, target)) best = n;
      end
      while ($realtime < edge_at + best * hclk_period - 0.001) @(posedge hclk);
      #(0.4);
      hresetn = 1'b1;
      released = $realtime;
      fork
        begin
          #(offset);
          core_rst_n = 1'b1;
        end
        begin
          @(posedge core_clk);
          core_phase = $realtime - released;
        end
        begin
          @(posedge link_clk);
          link_phase = $realtime - released;
        end
        release_writes(addresses, values);
      join
      note($sformatf("case %s: core_rst_n released %0.1f ns after hresetn, next core edge after %0.3f ns, link edge after %0.3f ns",
                     case_name, offset, core_phase, link_phase));

      // the copy, then the link and one slot
      value = '0;
      tries = 0;
      while (value[17] !== 1'b1 && tries < 20) begin
        status_read(value);
        tries++;
      end
      if (value[17] !== 1'b1) fail($sformatf("STATUS %h: configuration not copied after the release", value));
      @(posedge link_clk);
      #(0.4);
      link_rst_n = 1'b1;
      #(4000.0);
      link_gate = 540;
      link_run = 1'b1;
      wait_arm(midamble_arm, 300.0, "midamble record of slot 0 after the release");
      #(core_drive);
      jd_push_slot(case_dec[0], 0, DEC_WORDS, DEC_WORDS - 1);
      wait_decisions_taken(50.0);
      link_gate = 860;
      wait_arm(refined_arm, 250.0, "refined record of slot 0 after the release");
      link_run = 1'b0;
      link_gate = 1 << 30;
      expect_clean_status("after slot 0 of a release");
    end
  endtask

  // top level

  initial begin
    real watchdog_total;
    real watchdog;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    case_name = "workload";
    void'($value$plusargs("case=%s", case_name));
    split_cases(case_name);
    if (case_list.size() == 0) case_list.push_back("workload");
    case_name = case_list[0];
    void'($value$plusargs("spacing=%d", link_fast_spacing));
    verbose = $test$plusargs("verbose");
    fast_refine = $test$plusargs("fast_refine");
    rng_state = rng_state ^ (32'(seed) * 32'h9E37_79B9);
    if (rng_state == 0) rng_state = 1;
    core_drive = core_period / 4.0;
    link_drive = 2.0;
    hclk_drive = 2.5;
    for (int i = 0; i < 256; i++) begin
      dec_first_cycle[i] = 0;
      dec_end_cycle[i] = 0;
    end
    split_tests(test_name);
    watchdog_total = 0.0;
    foreach (test_list[t]) begin
      test_name = test_list[t];
      case (test_name)
        "workload": watchdog = 4500.0;
        "stalls": watchdog = 1500.0;
        "framing": watchdog = 1500.0;
        "ring_sweep": watchdog = 1500.0;
        "reset_min": watchdog = 5000.0;
        "case": watchdog = 1200.0 * case_list.size();
        "copy_order": watchdog = 600.0;
        "reset_edges": watchdog = 600.0;
        "reset_release": watchdog = 5000.0;
        default: watchdog = 1200.0;
      endcase
      watchdog_total += watchdog;
    end
    test_name = test_list[0];
    $display("test %s, case %s, seed %0d, core period %0.4f ns, %0d lanes", test_name, case_name, seed, core_period,
             sct_pkg::LANES);
    fork
      run_core_clock();
      run_link_clock();
      run_hclk();
      ahb_driver();
      drive_link();
      begin
        #(watchdog_total * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_total));
        finish_bench();
      end
    join_none
    if (test_list[0] == "reset_min") begin
      startup_min();
    end else begin
      startup();
    end
    foreach (test_list[t]) begin
      test_name = test_list[t];
      if (t > 0) restart_all();
      case (test_name)
        "workload": test_workload();
        "stalls": test_stalls();
        "case": begin
          foreach (case_list[k]) begin
            case_name = case_list[k];
            if (k > 0) restart_all();
            test_natural(0);
          end
        end
        "framing": test_framing();
        "ahb": test_ahb();
        "reset_link": test_reset_link();
        "reset_core": test_reset_core();
        "reset_fabric": test_reset_fabric();
        "reset_min": test_reset_min();
        "ring_sweep": test_ring_sweep();
        "copy_order": test_copy_order();
        "reset_edges": test_reset_edges();
        "abandon_link": test_abandon_link();
        "abandon_run": test_abandon_run();
        "abandon_fabric": test_abandon_fabric();
        "abandon_link_out": test_abandon_link_out();
        "abandon_run_out": test_abandon_run_out();
        "abandon_pending": test_abandon_pending();
        "reset_release": test_reset_release();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    note($sformatf("%0d records checked, %0d decision words taken, %0d chips sent", records_seen, jd_accepted,
                   link_chips_sent));
    finish_bench();
  end

endmodule
