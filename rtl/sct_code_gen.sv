module sct_code_gen
  import sct_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // forwarded chips
  input  logic          chip_seen,
  input  logic          chip_seen_slot,
  input  logic          joined,

  // decisions
  input  logic          dec_valid,
  input  logic          dec_last,
  input  logic [63:0]   dec_data,
  output logic          dec_ready,

  // configuration
  input  logic [15:0]   cfg_scramble,
  input  logic [127:0]  cfg_midamble,

  // record handshake
  input  logic          record_done,

  // chip broadcast
  output logic          chip_valid,
  output logic [10:0]   chip_addr,
  output logic [31:0]   chip_code,
  output logic          chip_acc,
  output logic          chip_first,
  output logic          chip_last,
  output logic [4:0]    chip_pass,
  output logic          chip_kind,

  // run description
  output logic          run_start,
  output logic          run_kind,
  output logic [15:0]   run_slot,
  output logic [15:0]   run_mask,

  // status
  output logic          evt_short,
  output logic          evt_long,
  output logic          evt_stale,
  output logic          evt_late,
  output logic          evt_missed,
  output logic [15:0]   slot_mid,
  output logic [15:0]   slot_ref
);

  localparam int AGE_BITS = 11;
  localparam logic [AGE_BITS-1:0] AGE_MAX = '1;
  localparam logic [AGE_BITS-1:0] LATE_AGE = AGE_BITS'(RING_CHIPS - RUN_CHIPS);
  localparam logic [AGE_BITS-1:0] FIELD2_END_AGE = AGE_BITS'(FIELD2_START + FIELD_CHIPS + TAPS - 1);
  localparam logic [8:0] REFINE_FIELD_LAST = 9'(FIELD_CHIPS + TAPS - 2);
  localparam logic [8:0] MID_PASS_LAST = 9'(MID_READS - 1);
  localparam logic [8:0] MID_WRAP_READ = 9'(MID_WINDOW_CHIPS - 1);
  localparam logic [8:0] FILL_READS = 9'(TAPS - 1);
  localparam logic [8:0] FIELD_LAST_CHIP = 9'(FIELD_CHIPS - 1);
  localparam logic [8:0] MID_LAST_CODE = 9'(MID_WINDOW_CHIPS - 1);
  localparam logic [4:0] LAST_PASS = 5'(PASSES - 1);
  localparam logic [9:0] WINDOW_FIRST = 10'(MID_WINDOW_START);
  localparam logic [9:0] WINDOW_LAST = 10'(MID_LAST_CHIP);
  localparam logic [4:0] LAST_WORD = 5'(DEC_WORDS - 1);

  function automatic logic [10:0] ring_next(input logic [10:0] position);
    logic [1:0] bank;
    logic [8:0] row;
    bank = position[10:9];
    row = position[8:0];
    if (bank == 2'd2) begin
      ring_next = {2'd0, row + 9'd1};
    end else begin
      ring_next = {bank + 2'd1, row};
    end
  endfunction

  function automatic logic [AGE_BITS-1:0] age_step(input logic [AGE_BITS-1:0] age, input logic step);
    if (step && age != AGE_MAX) begin
      age_step = age + 1'b1;
    end else begin
      age_step = age;
    end
  endfunction

  // decision input register
  logic          in_valid;
  logic          in_last;
  logic [63:0]   in_data;
  logic          in_clk;
  logic          consume;

  // decision intake
  logic [4:0]    word_index;
  logic          discard;
  logic          buf_full;
  logic          buf_full_next;
  logic          buf_release;
  logic [15:0]   buf_slot;
  logic [15:0]   buf_mask;
  logic          header_load;
  logic          header_clk;
  logic          symbol_shift;
  logic          symbol_rotate;
  logic          symbol_clk;
  logic [63:0]   symbol_word [DEC_WORDS-1];
  logic          take_short;
  logic          take_long;
  logic          take_full;
  logic          drop_check;

  // ring positions and slot tracking
  logic [10:0]   ring_pos;
  logic [10:0]   ring_pos_inc;
  logic          slot_started;
  logic          current_live;
  logic [9:0]    current_chip;
  logic [9:0]    current_chip_inc;
  logic [15:0]   current_slot;
  logic [10:0]   current_pos0;
  logic [10:0]   current_pos368;
  logic [AGE_BITS-1:0] current_age;
  logic [AGE_BITS-1:0] current_age_next;
  logic          window_done;

  logic          pending_valid;
  logic [15:0]   pending_slot;
  logic [10:0]   pending_pos0;
  logic [10:0]   pending_pos368;
  logic [10:0]   pending_pos496;
  logic [AGE_BITS-1:0] pending_age;
  logic [AGE_BITS-1:0] pending_age_next;
  logic          pending_clk;

  logic [1:0]    sent_open;
  logic [1:0][15:0] sent_slot;
  logic [1:0][10:0] sent_pos0;
  logic [1:0][10:0] sent_pos496;
  logic [1:0][AGE_BITS-1:0] sent_age;
  logic [1:0][AGE_BITS-1:0] sent_age_next;
  logic          sent_clk;
  logic [1:0]    sent_match;
  logic [1:0]    sent_close;
  logic          leave;
  logic          pending_keep;
  logic [1:0]    sent_keep;
  logic          pick;
  logic [AGE_BITS-1:0] pick_age;

  // scheduling
  logic          record_busy;
  logic          idle;
  logic          match;
  logic          go_refined;
  logic          go_midamble;
  logic          go;
  logic          drop_stale;
  logic          drop_late;
  logic          run_clk;
  logic [10:0]   run_pos_first;
  logic [10:0]   run_pos_second;
  logic [15:0]   run_scramble;

  // pass sequencer
  logic          run_active;
  logic [4:0]    pass_count;
  logic          field;
  logic [8:0]    read_count;
  logic [8:0]    code_chip;
  logic [10:0]   read_addr;
  logic          accumulate;
  logic          field_end;
  logic          run_end;
  logic          midamble_clk;
  logic          midamble_load;
  logic          midamble_rotate;
  logic [127:0]  midamble_bits;
  logic          out_clk;
  logic [31:0]   code_word;
  logic [31:0]   symbol_half;

  // decision input register, loaded whenever ready
  sct_clock_gate u_in_gate (
    .clk(clk),
    .enable(dec_ready),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_last <= dec_last;
    in_data <= dec_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      dec_ready <= 1'b0;
    end else begin
      if (dec_ready) begin
        in_valid <= dec_valid;
      end else if (consume) begin
        in_valid <= 1'b0;
      end
      // Ready drops for a cycle after each last word, so that no word of the next slot
      // waits in the input register while the buffer fills.
      dec_ready <= ~buf_full_next & ~(dec_valid & dec_ready & dec_last);
    end
  end

  // intake framing
  assign consume = in_valid & ~buf_full;
  assign header_load = consume & ~discard & (word_index == 5'd0);
  assign symbol_shift = consume & ~discard & (word_index != 5'd0);
  assign take_full = symbol_shift & (word_index == LAST_WORD) & in_last;
  assign take_long = symbol_shift & (word_index == LAST_WORD) & ~in_last;
  assign take_short = consume & ~discard & (word_index != LAST_WORD) & in_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      discard <= 1'b0;
      drop_check <= 1'b0;
    end else begin
      drop_check <= take_short | take_long;
      if (consume) begin
        if (discard) begin
          discard <= ~in_last;
        end else if (take_long) begin
          discard <= 1'b1;
        end
        if (discard | in_last | (word_index == LAST_WORD)) begin
          word_index <= '0;
        end else begin
          word_index <= word_index + 5'd1;
        end
      end
    end
  end

  // header
  sct_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_load),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    buf_slot <= in_data[15:0];
    buf_mask <= in_data[31:16];
  end

  // the symbol words form a ring that is shifted in on intake and rotated during passes,
  // so the symbols of the current chip are always in word 0
  assign symbol_rotate = run_active & run_kind & accumulate & (code_chip[4:0] == 5'd31);

  sct_clock_gate u_symbol_gate (
    .clk(clk),
    .enable(symbol_shift | symbol_rotate),
    .test_enable(scan_en),
    .gated_clk(symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    for (int w = 0; w < DEC_WORDS - 2; w++) begin
      symbol_word[w] <= symbol_word[w + 1];
    end
    symbol_word[DEC_WORDS-2] <= buf_full ? symbol_word[0] : in_data;
  end

  // ring position of the next chip
  assign ring_pos_inc = ring_next(ring_pos);
  assign current_chip_inc = current_chip + 10'd1;
  assign window_done = chip_seen & ~chip_seen_slot & current_live & (current_chip_inc == WINDOW_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pos <= '0;
      slot_started <= 1'b0;
      current_live <= 1'b0;
      current_chip <= '0;
      current_slot <= '0;
      current_age <= '0;
    end else begin
      current_age <= current_age_next;
      if (chip_seen) begin
        ring_pos <= ring_pos_inc;
      end
      if (chip_seen & chip_seen_slot) begin
        slot_started <= 1'b1;
        current_live <= 1'b1;
        current_chip <= '0;
        current_slot <= slot_started ? current_slot + 16'd1 : 16'd0;
      end else begin
        if (!joined) begin
          current_live <= 1'b0;
        end
        if (chip_seen & current_live) begin
          current_chip <= current_chip_inc;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chip_seen & chip_seen_slot) begin
      current_pos0 <= ring_pos;
    end
    if (chip_seen & (current_chip_inc == WINDOW_FIRST)) begin
      current_pos368 <= ring_pos;
    end
  end

  // ages in chips, saturating
  always_comb begin
    if (chip_seen & chip_seen_slot) begin
      current_age_next = AGE_BITS'(1);
    end else begin
      current_age_next = age_step(current_age, chip_seen);
    end
    pending_age_next = window_done ? current_age_next : age_step(pending_age, chip_seen);
    sent_age_next[0] = go_midamble ? pending_age_next : age_step(sent_age[0], chip_seen);
    sent_age_next[1] = age_step(go_midamble ? sent_age[0] : sent_age[1], chip_seen);
  end

  // A slot whose chip 854 has not arrived when the core leaves the stream is abandoned:
  // its sent entry and pending window close, since the chips that follow are the next
  // slot's, and its decisions are then dropped as stale.
  assign leave = current_live & ~joined;
  assign pending_keep = ~leave | (pending_age_next >= FIELD2_END_AGE);
  assign sent_keep[0] = ~leave | (sent_age_next[0] >= FIELD2_END_AGE);
  assign sent_keep[1] = ~leave | (sent_age_next[1] >= FIELD2_END_AGE);

  // pending midamble window
  sct_clock_gate u_pending_gate (
    .clk(clk),
    .enable(window_done),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_slot <= current_slot;
    pending_pos0 <= current_pos0;
    pending_pos368 <= current_pos368;
    pending_pos496 <= ring_pos_inc;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_age <= '0;
      sent_age <= '0;
    end else begin
      pending_valid <= window_done | (pending_valid & ~go_midamble & pending_keep);
      pending_age <= pending_age_next;
      sent_age <= sent_age_next;
    end
  end

  // the last two slots whose midamble records were sent, latest first. The older one stays
  // open because slot N's decisions may arrive after slot N+1's midamble record has left.
  sct_clock_gate u_sent_gate (
    .clk(clk),
    .enable(go_midamble),
    .test_enable(scan_en),
    .gated_clk(sent_clk)
  );

  always_ff @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_slot <= '0;
    end else begin
      sent_slot <= {sent_slot[0], pending_slot};
    end
  end

  always_ff @(posedge sent_clk) begin
    sent_pos0 <= {sent_pos0[0], pending_pos0};
    sent_pos496 <= {sent_pos496[0], pending_pos496};
  end

  // a short or long slot with a matching number counts as dropped
  assign sent_match[0] = sent_open[0] & (buf_slot == sent_slot[0]);
  assign sent_match[1] = sent_open[1] & (buf_slot == sent_slot[1]) & ~sent_match[0];
  assign sent_close = (go_refined | drop_late | drop_check) ? sent_match : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_open <= '0;
    end else if (go_midamble) begin
      sent_open <= {sent_open[0] & ~sent_close[0], 1'b1} & sent_keep;
    end else begin
      sent_open <= sent_open & ~sent_close & sent_keep;
    end
  end

  // scheduling
  assign idle = ~run_active & ~record_busy;
  assign match = |sent_match;
  assign pick = ~sent_match[0];
  assign pick_age = sent_age[pick];
  assign drop_stale = idle & buf_full & ~match;
  assign drop_late = idle & buf_full & match & (pick_age > LATE_AGE);

  // a refined run also waits for chip 854 of its slot, so every chip it reads is in the ring
  assign go_refined = idle & buf_full & match & (pick_age <= LATE_AGE) & (pick_age >= FIELD2_END_AGE);

  assign go_midamble = idle & ~buf_full & pending_valid;
  assign go = go_refined | go_midamble;
  assign buf_release = drop_stale | drop_late | (run_end & run_kind);
  assign buf_full_next = take_full | (buf_full & ~buf_release);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_full <= 1'b0;
      record_busy <= 1'b0;
      run_start <= 1'b0;
      evt_short <= 1'b0;
      evt_long <= 1'b0;
      evt_stale <= 1'b0;
      evt_late <= 1'b0;
      evt_missed <= 1'b0;
      slot_mid <= '0;
      slot_ref <= '0;
    end else begin
      buf_full <= buf_full_next;
      if (go) begin
        record_busy <= 1'b1;
      end else if (record_done) begin
        record_busy <= 1'b0;
      end
      run_start <= go;
      evt_short <= take_short;
      evt_long <= take_long;
      evt_stale <= drop_stale;
      evt_late <= drop_late;
      evt_missed <= window_done & pending_valid & ~go_midamble;
      if (go_midamble) begin
        slot_mid <= pending_slot;
      end
      if (go_refined) begin
        slot_ref <= buf_slot;
      end
    end
  end

  // run description, held until the next run starts
  sct_clock_gate u_run_gate (
    .clk(clk),
    .enable(go),
    .test_enable(scan_en),
    .gated_clk(run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_kind <= 1'b0;
      run_slot <= '0;
      run_mask <= '0;
    end else begin
      run_kind <= go_refined;
      run_slot <= go_refined ? buf_slot : pending_slot;
      run_mask <= go_refined ? buf_mask : 16'hffff;
    end
  end

  always_ff @(posedge run_clk) begin
    run_pos_first <= go_refined ? sent_pos0[pick] : pending_pos368;
    run_pos_second <= sent_pos496[pick];
    run_scramble <= cfg_scramble;
  end

  // pass sequencer
  assign accumulate = read_count >= FILL_READS;
  assign field_end = run_kind ? (read_count == REFINE_FIELD_LAST) : (read_count == MID_PASS_LAST);
  assign run_end = run_active & field_end & (field | ~run_kind) & (pass_count == LAST_PASS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      pass_count <= '0;
      field <= 1'b0;
      read_count <= '0;
      code_chip <= '0;
    end else if (run_start) begin
      run_active <= 1'b1;
      pass_count <= '0;
      field <= 1'b0;
      read_count <= '0;
      code_chip <= '0;
    end else if (run_active) begin
      if (field_end) begin
        read_count <= '0;
        code_chip <= '0;
        if (run_kind & ~field) begin
          field <= 1'b1;
        end else begin
          field <= 1'b0;
          pass_count <= pass_count + 5'd1;
          if (pass_count == LAST_PASS) begin
            run_active <= 1'b0;
          end
        end
      end else begin
        read_count <= read_count + 9'd1;
        if (accumulate) begin
          code_chip <= code_chip + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_start) begin
      read_addr <= run_pos_first;
    end else if (run_active) begin
      if (field_end) begin
        read_addr <= (run_kind & ~field) ? run_pos_second : run_pos_first;
      end else if (~run_kind & (read_count == MID_WRAP_READ)) begin
        read_addr <= run_pos_first;
      end else begin
        read_addr <= ring_next(read_addr);
      end
    end
  end

  // basic midamble, rotated once per code chip so that user u finds b(n + 8u) at bit 8u
  assign midamble_load = go;
  assign midamble_rotate = run_active & ~run_kind & accumulate;

  sct_clock_gate u_midamble_gate (
    .clk(clk),
    .enable(midamble_load | midamble_rotate),
    .test_enable(scan_en),
    .gated_clk(midamble_clk)
  );

  always_ff @(posedge midamble_clk) begin
    if (run_active) begin
      midamble_bits <= {midamble_bits[0], midamble_bits[127:1]};
    end else begin
      midamble_bits <= cfg_midamble;
    end
  end

  // code chips
  assign symbol_half = code_chip[4] ? symbol_word[0][63:32] : symbol_word[0][31:0];

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      logic [3:0] user;
      logic [3:0] q;
      logic walsh;
      logic [1:0] base;
      user = 4'(u);
      q = code_chip[3:0];
      walsh = ^(user & q) ^ run_scramble[q];
      if (run_kind) begin
        base = symbol_half[2*u +: 2] + {walsh, 1'b0};
      end else begin
        base = {midamble_bits[8*u], 1'b0};
      end
      code_word[2*u +: 2] = base + code_chip[1:0];
    end
  end

  // broadcast registers
  sct_clock_gate u_out_gate (
    .clk(clk),
    .enable(run_active),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      chip_acc <= 1'b0;
      chip_first <= 1'b0;
      chip_last <= 1'b0;
    end else begin
      chip_valid <= run_active;
      chip_acc <= run_active & accumulate;
      chip_first <= run_active & accumulate & ~field & (code_chip == 9'd0);
      chip_last <= run_active & accumulate & (run_kind ? (field & (code_chip == FIELD_LAST_CHIP)) : (code_chip == MID_LAST_CODE));
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_pass <= '0;
      chip_kind <= 1'b0;
    end else begin
      chip_pass <= pass_count;
      chip_kind <= run_kind;
    end
  end

  always_ff @(posedge out_clk) begin
    chip_addr <= read_addr;
    chip_code <= code_word;
  end

`ifndef SYNTHESIS
  // a register starts unknown: checks begin only after a reset has been seen
  logic checks_on = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  // invariants
  always @(posedge clk) begin
    if (checks_on) begin
      if (go) begin
        a_run_after_record: assert (~record_busy & ~run_active);
      end
      if (go_refined) begin
        a_refined_in_time: assert (32'(pick_age) + 32'(RUN_CHIPS) <= 32'(RING_CHIPS));
        a_refined_chips_in: assert (pick_age >= FIELD2_END_AGE);
      end
      if (dec_ready) begin
        a_ready_empty: assert (~buf_full);
      end
      if (record_done) begin
        a_record_done_busy: assert (record_busy);
      end
      if (run_active) begin
        a_pass_count: assert (pass_count <= LAST_PASS);
      end
      if (run_active & run_kind & field_end) begin
        a_refined_pass_length: assert (code_chip == FIELD_LAST_CHIP);
      end
    end
  end
`endif

endmodule
