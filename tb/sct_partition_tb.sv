module sct_partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PAIRS = sct_pkg::PAIRS;
  localparam int PASSES = sct_pkg::PASSES;
  localparam int TAPS = sct_pkg::TAPS;
  localparam int USERS = sct_pkg::USERS;
  localparam int FIELD_CHIPS = sct_pkg::FIELD_CHIPS;
  localparam int FIELD2_START = sct_pkg::FIELD2_START;
  localparam int WINDOW_START = sct_pkg::MID_WINDOW_START;
  localparam int WINDOW_CHIPS = sct_pkg::MID_WINDOW_CHIPS;
  localparam int SLOT_CHIPS = sct_pkg::SLOT_CHIPS;
  localparam int RING_CHIPS = sct_pkg::RING_CHIPS;

  localparam int WORDS = 2 * PAIRS;
  localparam int FIELD_READS = FIELD_CHIPS + TAPS - 1;
  localparam int WINDOW_READS = WINDOW_CHIPS + TAPS - 1;
  localparam int SYMBOLS = 44;
  localparam int MAX_CHIPS = 4096;
  localparam int FAST_SPACING = 4;
  localparam int REAL_SPACING = 100;

  localparam int MIDAMBLE = 0;
  localparam int REFINED = 1;

  // ports of the design
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_slot = 1'b0;
  logic [47:0] smp_data = '0;
  logic        chip_valid = 1'b0;
  logic [10:0] chip_addr = '0;
  logic [31:0] chip_code = '0;
  logic        chip_acc = 1'b0;
  logic        chip_first = 1'b0;
  logic        chip_last = 1'b0;
  logic [4:0]  chip_pass = '0;
  logic        chip_kind = 1'b0;
  logic [7:0]  cfg_thresh = 8'h20;
  logic        est_valid;
  logic        est_last;
  logic [47:0] est_data;
  logic        est_ready = 1'b0;
  logic        sts_busy;
  logic        sts_overrun;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [2:0]  scan_in = '0;
  logic [2:0]  scan_out;

  sct_partition dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .smp_valid(smp_valid),
    .smp_slot(smp_slot),
    .smp_data(smp_data),
    .chip_valid(chip_valid),
    .chip_addr(chip_addr),
    .chip_code(chip_code),
    .chip_acc(chip_acc),
    .chip_first(chip_first),
    .chip_last(chip_last),
    .chip_pass(chip_pass),
    .chip_kind(chip_kind),
    .cfg_thresh(cfg_thresh),
    .est_valid(est_valid),
    .est_last(est_last),
    .est_data(est_data),
    .est_ready(est_ready),
    .sts_busy(sts_busy),
    .sts_overrun(sts_overrun),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "midamble";
  int seed = 1;
  real core_period = 7.8125;
  longint watchdog_cycles = 100000;
  longint unsigned cycle = 0;
  int errors = 0;
  int unsigned rng_state = 32'h6d2b_79f5;
  int unsigned drive_state = 32'h1f83_d9ab;

  // chips on the sample link, in the order they are sent
  logic [47:0] link_word [MAX_CHIPS];
  bit          link_mark [MAX_CHIPS];
  int link_count = 0;
  int link_next = 0;
  int link_allowed = 0;
  int link_spacing = FAST_SPACING;
  int link_wait = 0;
  int ring_origin = 0;

  // a chip held back until the cycle before the read stream reaches it
  int hit_chip = -1;
  int hit_read = 0;
  bit hit_sent = 1'b0;

  // code sets: basic midamble, symbols of every user, scrambling code
  logic [127:0] set_midamble [2];
  logic [1:0]   set_symbol [2][USERS][SYMBOLS];
  logic [15:0]  set_scramble [2];

  // the run on chip_
  int run_kind = MIDAMBLE;
  int run_first = 0;
  logic [31:0] run_code [2][FIELD_CHIPS];
  bit stream_on = 1'b0;
  int stream_pass = 0;
  int stream_field = 0;
  int stream_read = 0;

  // expected estimates and the noise of each run kind and antenna
  logic [47:0] estimate_word [WORDS];
  longint estimate_power [WORDS];
  logic [47:0] expect_word [WORDS];
  longint noise [2][2];
  bit expect_armed = 1'b0;
  int est_taken = 0;
  int run_errors = 0;
  bit held_valid = 1'b0;
  logic [47:0] held_data = '0;
  logic held_last = 1'b0;
  int kept_count = 0;

  // est_ready
  int ready_percent = 100;
  int ready_low_left = 0;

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

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int unsigned drive_random32();
    drive_state ^= drive_state << 13;
    drive_state ^= drive_state >> 17;
    drive_state ^= drive_state << 5;
    return drive_state;
  endfunction

  function automatic int random_span(int limit);
    return int'(random32() % (2 * limit + 1)) - limit;
  endfunction

  // codes

  function automatic int midamble_exponent(int set, int n, int user);
    return (2 * int'(set_midamble[set][(n + 8 * user) % WINDOW_CHIPS]) + n) % 4;
  endfunction

  function automatic int data_exponent(int set, int field, int n, int user);
    int q;
    int walsh;
    q = n % 16;
    walsh = $countones(4'(user) & 4'(q)) % 2;
    walsh = walsh ^ int'(set_scramble[set][q]);
    return (int'(set_symbol[set][user][22 * field + n / 16]) + 2 * walsh + n) % 4;
  endfunction

  function automatic void make_code_set(int set);
    for (int k = 0; k < 4; k++) begin
      set_midamble[set][32 * k +: 32] = random32();
    end
    set_scramble[set] = 16'(random32());
    for (int u = 0; u < USERS; u++) begin
      for (int s = 0; s < SYMBOLS; s++) begin
        set_symbol[set][u][s] = 2'(random32());
      end
    end
  endfunction

  // samples

  function automatic int sample_part(logic [47:0] word, int antenna, int quadrature);
    logic [11:0] part;
    part = word[24 * antenna + 12 * quadrature +: 12];
    return int'($signed(part));
  endfunction

  function automatic int clip12(int value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return value;
  endfunction

  // A slot of noise with one strong user. Antenna a carries that user's code at tap strong_tap, turned by
  // j^turn[a], so its estimate lies near full scale on one part with the sign that the turn gives.
  task automatic add_slot(int set, int strong_user, int strong_tap, int turn0, int turn1, int amplitude,
                          int noise_amplitude);
    int sample_i [2][SLOT_CHIPS];
    int sample_q [2][SLOT_CHIPS];
    int turn [2];
    int first;
    turn[0] = turn0;
    turn[1] = turn1;
    first = link_count;
    for (int c = 0; c < SLOT_CHIPS; c++) begin
      for (int a = 0; a < 2; a++) begin
        sample_i[a][c] = random_span(noise_amplitude);
        sample_q[a][c] = random_span(noise_amplitude);
      end
    end
    for (int a = 0; a < 2; a++) begin
      for (int n = 0; n < WINDOW_CHIPS; n++) begin
        int c;
        int e;
        c = WINDOW_START + (n + strong_tap) % WINDOW_CHIPS;
        e = (midamble_exponent(set, n, strong_user) + turn[a]) % 4;
        case (e)
          0: sample_i[a][c] += amplitude;
          1: sample_q[a][c] += amplitude;
          2: sample_i[a][c] -= amplitude;
          default: sample_q[a][c] -= amplitude;
        endcase
      end
      for (int f = 0; f < 2; f++) begin
        for (int n = 0; n < FIELD_CHIPS; n++) begin
          int c;
          int e;
          c = f * FIELD2_START + n + strong_tap;
          e = (data_exponent(set, f, n, strong_user) + turn[a]) % 4;
          case (e)
            0: sample_i[a][c] += amplitude;
            1: sample_q[a][c] += amplitude;
            2: sample_i[a][c] -= amplitude;
            default: sample_q[a][c] -= amplitude;
          endcase
        end
      end
    end
    for (int c = 0; c < SLOT_CHIPS; c++) begin
      link_word[link_count] = {12'(clip12(sample_q[1][c])), 12'(clip12(sample_i[1][c])),
                               12'(clip12(sample_q[0][c])), 12'(clip12(sample_i[0][c]))};
      link_mark[link_count] = (c == 0);
      link_count++;
    end
    $display("slot of %0d chips from link chip %0d, ring index %0d: user %0d tap %0d strong, turns %0d and %0d",
             SLOT_CHIPS, first, (first - ring_origin) % RING_CHIPS, strong_user, strong_tap, turn0, turn1);
  endtask

  task automatic add_junk(int chips);
    for (int c = 0; c < chips; c++) begin
      link_word[link_count][23:0] = 24'(random32());
      link_word[link_count][47:24] = 24'(random32());
      link_mark[link_count] = 1'b0;
      link_count++;
    end
  endtask

  // reference estimates, from the specification

  function automatic logic [10:0] ring_address(int link_index);
    int x;
    x = (link_index - ring_origin) % RING_CHIPS;
    return {2'(x % 3), 9'(x / 3)};
  endfunction

  function automatic int run_chip(int kind, int field, int read);
    if (kind == REFINED) begin
      return field * FIELD2_START + read;
    end
    return WINDOW_START + read % WINDOW_CHIPS;
  endfunction

  task automatic prepare_estimates(int kind, int set, int first);
    run_kind = kind;
    run_first = first;
    for (int f = 0; f < 2; f++) begin
      for (int n = 0; n < FIELD_CHIPS; n++) begin
        logic [31:0] word;
        word = '0;
        for (int u = 0; u < USERS; u++) begin
          if (kind == REFINED) begin
            word[2 * u +: 2] = 2'(data_exponent(set, f, n, u));
          end else if (n < WINDOW_CHIPS) begin
            word[2 * u +: 2] = 2'(midamble_exponent(set, n, u));
          end
        end
        run_code[f][n] = word;
      end
    end

    for (int p = 0; p < PAIRS; p++) begin
      for (int a = 0; a < 2; a++) begin
        int user;
        int tap;
        int sum_i;
        int sum_q;
        longint high_i;
        longint high_q;
        user = p / TAPS;
        tap = p % TAPS;
        sum_i = 0;
        sum_q = 0;
        for (int f = 0; f < (kind == REFINED ? 2 : 1); f++) begin
          for (int n = 0; n < (kind == REFINED ? FIELD_CHIPS : WINDOW_CHIPS); n++) begin
            int c;
            int r_i;
            int r_q;
            c = (kind == REFINED) ? f * FIELD2_START + n + tap : WINDOW_START + (n + tap) % WINDOW_CHIPS;
            r_i = sample_part(link_word[first + c], a, 0);
            r_q = sample_part(link_word[first + c], a, 1);
            case (run_code[f][n][2 * user +: 2])
              2'd0: begin sum_i += r_i; sum_q += r_q; end
              2'd1: begin sum_i += r_q; sum_q -= r_i; end
              2'd2: begin sum_i -= r_i; sum_q -= r_q; end
              default: begin sum_i -= r_q; sum_q += r_i; end
            endcase
          end
        end
        high_i = longint'(sum_i >>> 8);
        high_q = longint'(sum_q >>> 8);
        estimate_word[2 * p + a] = {24'(sum_q), 24'(sum_i)};
        estimate_power[2 * p + a] = high_i * high_i + high_q * high_q;
      end
    end
  endtask

  function automatic int count_kept(int kind, int thresh);
    int kept;
    kept = 0;
    for (int w = 0; w < WORDS; w++) begin
      if (estimate_power[w] >= (noise[kind][w % 2] * longint'(thresh)) >>> 4) kept++;
    end
    return kept;
  endfunction

  // the threshold that keeps nearest half of the taps
  function automatic int half_threshold(int kind);
    int best;
    int best_gap;
    best = 1;
    best_gap = WORDS;
    for (int t = 1; t < 256; t++) begin
      int gap;
      gap = count_kept(kind, t) - WORDS / 2;
      if (gap < 0) gap = -gap;
      if (gap < best_gap) begin
        best = t;
        best_gap = gap;
      end
    end
    return best;
  endfunction

  // thresholding against the noise of the previous run of the kind, then this run's noise
  function automatic void apply_threshold(int kind, int thresh);
    longint power_sum [2];
    power_sum[0] = 0;
    power_sum[1] = 0;
    kept_count = 0;
    for (int w = 0; w < WORDS; w++) begin
      power_sum[w % 2] += estimate_power[w];
      if (estimate_power[w] >= (noise[kind][w % 2] * longint'(thresh)) >>> 4) begin
        expect_word[w] = estimate_word[w];
        kept_count++;
      end else begin
        expect_word[w] = '0;
      end
    end
    noise[kind][0] = power_sum[0] / 128;
    noise[kind][1] = power_sum[1] / 128;
  endfunction

  // clock and watchdog

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles (stream pass %0d read %0d, %0d words taken)", cycle, stream_pass,
                     stream_read, est_taken));
      finish_bench();
    end
  end

  // Drivers of the partition's inputs, changed at the rising edge as the top's port registers do. The chip
  // broadcast keeps its address, code, pass and kind between runs, and the sample word between chips.
  always @(posedge core_clk) begin
    bit send;
    if (!core_rst_n) begin
      smp_valid <= 1'b0;
      smp_slot <= 1'b0;
      chip_valid <= 1'b0;
      chip_acc <= 1'b0;
      chip_first <= 1'b0;
      chip_last <= 1'b0;
      est_ready <= 1'b0;
      stream_on = 1'b0;
    end else begin
      send = 1'b0;
      if (hit_chip >= 0 && link_next == hit_chip) begin
        if (stream_on && stream_pass == 0 && stream_field == 0 && stream_read == hit_read - 1) begin
          send = 1'b1;
          hit_chip = -1;
          hit_sent = 1'b1;
        end
      end else if (link_next < link_allowed && link_wait == 0) begin
        send = 1'b1;
      end
      if (send) begin
        smp_valid <= 1'b1;
        smp_slot <= link_mark[link_next];
        smp_data <= link_word[link_next];
        link_next++;
        link_wait = link_spacing - 1;
      end else begin
        smp_valid <= 1'b0;
        smp_slot <= 1'b0;
        if (link_wait > 0) link_wait--;
      end

      if (stream_on) begin
        bit accumulate;
        int n;
        accumulate = stream_read >= TAPS - 1;
        n = stream_read - (TAPS - 1);
        chip_valid <= 1'b1;
        chip_addr <= ring_address(run_first + run_chip(run_kind, stream_field, stream_read));
        chip_code <= accumulate ? run_code[stream_field][n] : drive_random32();
        chip_acc <= accumulate;
        chip_first <= accumulate && n == 0 && stream_field == 0;
        chip_last <= accumulate && (run_kind == REFINED ? (stream_field == 1 && n == FIELD_CHIPS - 1)
                                                        : n == WINDOW_CHIPS - 1);
        chip_pass <= 5'(stream_pass);
        chip_kind <= 1'(run_kind);
        stream_read++;
        if (stream_read == (run_kind == REFINED ? FIELD_READS : WINDOW_READS)) begin
          stream_read = 0;
          if (run_kind == REFINED && stream_field == 0) begin
            stream_field = 1;
          end else begin
            stream_field = 0;
            stream_pass++;
            if (stream_pass == PASSES) begin
              stream_on = 1'b0;
            end
          end
        end
      end else begin
        chip_valid <= 1'b0;
        chip_acc <= 1'b0;
        chip_first <= 1'b0;
        chip_last <= 1'b0;
      end

      if (ready_low_left > 0) begin
        est_ready <= 1'b0;
        ready_low_left--;
      end else begin
        est_ready <= int'(drive_random32() % 100) < ready_percent;
      end
    end
  end

  // estimate monitor
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (cycle > 2 && (est_valid !== 1'b0 || sts_busy !== 1'b0 || sts_overrun !== 1'b0)) begin
        fail("est_valid, sts_busy or sts_overrun high during reset");
      end
      held_valid = 1'b0;
    end else if (cycle > 2) begin
      if ($isunknown({est_valid, sts_busy, sts_overrun})) begin
        fail("est_valid, sts_busy or sts_overrun unknown");
      end
      if (sts_overrun) begin
        fail("sts_overrun under the read pattern of a run");
      end
      if (est_valid !== 1'b1 && est_data !== '0) begin
        fail($sformatf("est_data %h while est_valid is low", est_data));
      end
      if (held_valid && (est_valid !== 1'b1 || est_data !== held_data || est_last !== held_last)) begin
        fail("est_ word changed or withdrawn before it was taken");
      end
      if (est_valid === 1'b1 && est_ready) begin
        if (!expect_armed || est_taken >= WORDS) begin
          fail($sformatf("estimate word %h with no run to give it", est_data));
        end else begin
          if (est_data !== expect_word[est_taken] || est_last !== (est_taken == WORDS - 1)) begin
            run_errors++;
            if (run_errors <= 8) begin
              fail($sformatf("word %0d (pair %0d, antenna %0d): expected last %0d data %h, got last %0d data %h",
                             est_taken, est_taken / 2, est_taken % 2, est_taken == WORDS - 1,
                             expect_word[est_taken], est_last, est_data));
            end else begin
              errors++;
            end
          end
          est_taken++;
        end
      end
      held_valid = est_valid === 1'b1 && !est_ready;
      held_data = est_data;
      held_last = est_last;
    end
  end

  // steps

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic reset_core(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    expect_armed = 1'b0;
    est_taken = 0;
    hit_chip = -1;
    link_next = link_count;
    link_allowed = link_count;
    link_wait = 0;
    ring_origin = link_count;
    for (int k = 0; k < 2; k++) begin
      noise[k][0] = 0;
      noise[k][1] = 0;
    end
    wait_cycles(cycles);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(negedge core_clk);
  endtask

  task automatic send_chips(int last, int spacing);
    link_spacing = spacing;
    link_allowed = last;
  endtask

  task automatic wait_chips(int count);
    while (link_next < count) @(negedge core_clk);
  endtask

  // One run over the slot whose chip 0 is link chip first, with THRESH at thresh, or where that is negative
  // at the value that keeps nearest half of the taps. THRESH changes to change_to (when not negative) after
  // the run has begun, since the value at its start must hold.
  task automatic run(string name, int kind, int set, int first, int thresh, int change_to, int percent,
                     int low_cycles, int cut_after);
    string kind_name;
    int largest [2];
    int smallest [2];
    largest = '{0, 0};
    smallest = '{0, 0};
    prepare_estimates(kind, set, first);
    if (thresh < 0) begin
      thresh = half_threshold(kind);
    end
    apply_threshold(kind, thresh);
    kind_name = kind == REFINED ? "refined" : "midamble";
    $display("run %s: %s, THRESH 0x%02h, %0d of %0d taps kept, noise after it %0d and %0d", name, kind_name,
             thresh, kept_count, WORDS, noise[kind][0], noise[kind][1]);
    for (int w = 0; w < WORDS; w++) begin
      for (int part = 0; part < 2; part++) begin
        int value;
        value = int'($signed(estimate_word[w][24 * part +: 24]));
        if (value > largest[part]) largest[part] = value;
        if (value < smallest[part]) smallest[part] = value;
      end
    end
    $display("run %s: estimates I %0d to %0d, Q %0d to %0d", name, smallest[0], largest[0], smallest[1],
             largest[1]);
    cfg_thresh = 8'(thresh);
    ready_percent = percent;
    ready_low_left = low_cycles;
    est_taken = 0;
    run_errors = 0;
    expect_armed = 1'b1;
    wait_cycles(2);
    if (sts_busy !== 1'b0) fail($sformatf("run %s: sts_busy high before the run", name));
    stream_pass = 0;
    stream_field = 0;
    stream_read = 0;
    stream_on = 1'b1;
    wait_cycles(4);
    if (sts_busy !== 1'b1) fail($sformatf("run %s: sts_busy low after the run began", name));
    if (change_to >= 0) begin
      wait_cycles(20);
      cfg_thresh = 8'(change_to);
    end
    if (cut_after > 0) begin
      while (est_taken < cut_after) @(negedge core_clk);
      $display("run %s: core reset after %0d words, %0d differ", name, est_taken, run_errors);
      return;
    end
    while (stream_on || est_taken < WORDS) begin
      @(negedge core_clk);
      if (est_taken == WORDS - 1 && sts_busy !== 1'b1) begin
        fail($sformatf("run %s: sts_busy low before the last word was taken", name));
      end
    end
    expect_armed = 1'b0;
    wait_cycles(2);
    if (sts_busy !== 1'b0) fail($sformatf("run %s: sts_busy still high after the last word", name));
    $display("run %s: %0d words checked, %0d differ", name, WORDS, run_errors);
    ready_percent = 100;
    wait_cycles(5);
  endtask

  // tests

  // Midamble runs on one slot. The first starts before chip 495 has arrived, and that chip arrives in the
  // cycle before its read, so the read is served from the ring's write buffer.
  task automatic test_midamble();
    int first;
    watchdog_cycles = 40000;
    make_code_set(0);
    make_code_set(1);
    first = link_count;
    add_slot(0, 5, 3, 2, 1, 2030, 63);
    send_chips(first + sct_pkg::MID_LAST_CHIP, FAST_SPACING);
    hit_chip = first + sct_pkg::MID_LAST_CHIP;
    hit_read = sct_pkg::MID_LAST_CHIP - WINDOW_START;
    hit_sent = 1'b0;
    wait_chips(first + sct_pkg::MID_LAST_CHIP);
    run("first", MIDAMBLE, 0, first, 8'h30, -1, 100, 0, 0);
    if (!hit_sent) fail("chip 495 was never sent");
    send_chips(first + SLOT_CHIPS, FAST_SPACING);

    run("other codes", MIDAMBLE, 1, first, -1, 8'hFF, 60, 300, 0);
    run("THRESH 0", MIDAMBLE, 0, first, 8'h00, 8'h80, 100, 0, 0);
    run("half", MIDAMBLE, 0, first, -1, 8'h00, 80, 0, 0);
    run("cut", MIDAMBLE, 0, first, 8'h40, -1, 50, 0, 100);

    reset_core(12);
    first = link_count;
    add_slot(1, 14, 7, 0, 3, 1900, 100);
    send_chips(first + sct_pkg::MID_LAST_CHIP + 1, FAST_SPACING);
    wait_chips(first + sct_pkg::MID_LAST_CHIP + 1);
    run("after reset", MIDAMBLE, 1, first, 8'hFF, -1, 100, 0, 0);
  endtask

  // A midamble run and two refined runs on a slot that wraps round the ring, after chips that carry no
  // slot start, with chips of the next slot arriving at the real rate.
  task automatic test_refined();
    int first;
    watchdog_cycles = 65000;
    make_code_set(0);
    make_code_set(1);
    add_junk(5);
    ring_origin = link_count;
    add_slot(1, 2, 4, 1, 2, 1000, 60);
    first = link_count;
    add_slot(0, 9, 0, 0, 3, 2030, 63);
    send_chips(link_count, FAST_SPACING);
    wait_chips(link_count);
    add_slot(1, 0, 0, 0, 0, 0, 2047);
    send_chips(link_count, REAL_SPACING);

    run("midamble", MIDAMBLE, 0, first, 8'h20, -1, 100, 0, 0);
    run("first refined", REFINED, 0, first, 8'h30, 8'h00, 100, 0, 0);
    run("second refined", REFINED, 0, first, -1, 8'h00, 70, 200, 0);
    run("THRESH 0", REFINED, 0, first, 8'h00, 8'hFF, 90, 3000, 0);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (32'(seed) * 32'h9e37_79b9);
    for (int k = 0; k < 2; k++) begin
      noise[k][0] = 0;
      noise[k][1] = 0;
    end
    $display("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period);

    repeat (10) @(negedge core_clk);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait_cycles(4);

    case (test_name)
      "midamble": test_midamble();
      "refined": test_refined();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (est_valid !== 1'b0) fail("est_valid high with no run");
    finish_bench();
  end

endmodule
