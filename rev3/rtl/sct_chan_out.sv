module sct_chan_out
  import sct_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // estimates from the partitions
  input  logic [3:0]           est_valid,
  input  logic [3:0]           est_last,
  input  logic [3:0][47:0]     est_data,
  output logic [3:0]           est_ready,

  // pair vectors to the covariance unit
  output logic                 vec_valid,
  output logic [255:0]         vec_data,
  output logic                 vec_last,
  input  logic                 vec_ready,

  // run description
  input  logic                 run_start,
  input  logic                 run_kind,
  input  logic [15:0]          run_slot,
  input  logic [15:0]          run_mask,

  // direction vectors
  input  logic                 dir_valid,
  input  logic [127:0]         dir_data,
  output logic                 dir_ready,
  input  logic [15:0]          dir_mask,
  input  logic                 dir_done,

  // records
  output logic                 tap_valid,
  output logic                 tap_last,
  output logic [127:0]         tap_data,
  input  logic                 tap_ready,
  output logic                 record_done
);

  typedef enum logic [2:0] {
    IDLE,
    SEND_HEADER,
    SEND_PAIRS,
    SEND_DIRECTION,
    SEND_TRAILER
  } record_state_t;

  localparam logic [4:0] LAST_DIRECTION_WORD = 5'(2 * USERS - 1);

  // pin stage at each partition, relay stage next to the join
  logic [3:0]          pin_valid;
  logic [3:0]          pin_last;
  logic [3:0][31:0]    pin_data;
  logic [3:0]          relay_valid;
  logic [3:0]          relay_last;
  logic [3:0][31:0]    relay_data;
  logic [3:0]          relay_in_ready;
  logic [3:0]          relay_out_ready;

  // join
  logic [3:0]          first_valid;
  logic [3:0][31:0]    first_data;
  logic                join_fire;

  // pair vector
  logic                pair_valid;
  logic                pair_last;
  logic [255:0]        pair_data;
  logic                pair_upper;
  logic                pair_sent;
  logic                pair_release;
  logic                pair_clk;

  // record sequence
  record_state_t       state;
  logic [4:0]          direction_count;
  logic                direction_seen;
  logic [15:0]         direction_mask;
  logic                word_valid;
  logic                word_last;
  logic [127:0]        word_data;
  logic                word_ready;
  logic                word_push;

  // output register and skid
  logic                tap_skid_valid;
  logic                tap_skid_last;
  logic [127:0]        tap_skid_data;
  logic                tap_pop;
  logic                tap_advance;
  logic                tap_skid_clk;
  logic [3:0]          first_clk;
  logic                unit_clk;

  // two skid stages per partition, where a ready input only opens a clock gate and steers the flags
  for (genvar n = 0; n < 4; n++) begin : g_stage
    logic        pin_skid_valid;
    logic        pin_skid_last;
    logic [31:0] pin_skid_data;
    logic        pin_advance;
    logic        pin_take;
    logic        pin_clk;
    logic        pin_skid_clk;
    logic        relay_skid_valid;
    logic        relay_skid_last;
    logic [31:0] relay_skid_data;
    logic        relay_advance;
    logic        relay_take;
    logic        relay_clk;
    logic        relay_skid_clk;
    logic        pin_last_held;
    logic [31:0] pin_data_held;
    logic        relay_last_held;
    logic [31:0] relay_data_held;
    logic [31:0] first_data_held;

    // pin stage keeps bits [23:8] of I and Q
    assign pin_advance = ~pin_valid[n] | relay_in_ready[n];
    assign pin_take = est_valid[n] & est_ready[n];

    sct_clock_gate u_pin_gate (
      .clk(unit_clk),
      .enable(pin_advance),
      .test_enable(scan_en),
      .gated_clk(pin_clk)
    );

    sct_clock_gate u_pin_skid_gate (
      .clk(unit_clk),
      .enable(est_ready[n]),
      .test_enable(scan_en),
      .gated_clk(pin_skid_clk)
    );

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_valid[n] <= 1'b0;
        pin_skid_valid <= 1'b0;
        est_ready[n] <= 1'b0;
      end else begin
        if (pin_advance) begin
          pin_valid[n] <= pin_skid_valid | pin_take;
        end
        pin_skid_valid <= ~pin_advance & (pin_skid_valid | pin_take);
        est_ready[n] <= pin_advance | ~(pin_skid_valid | pin_take);
      end
    end

    always_ff @(posedge pin_skid_clk) begin
      pin_skid_last <= est_last[n];
      pin_skid_data <= {est_data[n][47:32], est_data[n][23:8]};
    end

    always_ff @(posedge pin_clk) begin
      pin_last_held <= pin_skid_valid ? pin_skid_last : est_last[n];
      pin_data_held <= pin_skid_valid ? pin_skid_data : {est_data[n][47:32], est_data[n][23:8]};
    end

    assign pin_last[n] = pin_last_held;
    assign pin_data[n] = pin_data_held;

    // relay stage across the strip
    assign relay_advance = ~relay_valid[n] | relay_out_ready[n];
    assign relay_take = pin_valid[n] & relay_in_ready[n];

    sct_clock_gate u_relay_gate (
      .clk(unit_clk),
      .enable(relay_advance),
      .test_enable(scan_en),
      .gated_clk(relay_clk)
    );

    sct_clock_gate u_relay_skid_gate (
      .clk(unit_clk),
      .enable(relay_in_ready[n]),
      .test_enable(scan_en),
      .gated_clk(relay_skid_clk)
    );

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        relay_valid[n] <= 1'b0;
        relay_skid_valid <= 1'b0;
        relay_in_ready[n] <= 1'b0;
      end else begin
        if (relay_advance) begin
          relay_valid[n] <= relay_skid_valid | relay_take;
        end
        relay_skid_valid <= ~relay_advance & (relay_skid_valid | relay_take);
        relay_in_ready[n] <= relay_advance | ~(relay_skid_valid | relay_take);
      end
    end

    always_ff @(posedge relay_skid_clk) begin
      relay_skid_last <= pin_last[n];
      relay_skid_data <= pin_data[n];
    end

    always_ff @(posedge relay_clk) begin
      relay_last_held <= relay_skid_valid ? relay_skid_last : pin_last[n];
      relay_data_held <= relay_skid_valid ? relay_skid_data : pin_data[n];
    end

    assign relay_last[n] = relay_last_held;
    assign relay_data[n] = relay_data_held;

    // antenna 2n waits here for antenna 2n+1
    sct_clock_gate u_first_gate (
      .clk(unit_clk),
      .enable(~first_valid[n]),
      .test_enable(scan_en),
      .gated_clk(first_clk[n])
    );

    always_ff @(posedge first_clk[n]) begin
      first_data_held <= relay_data[n];
    end

    assign first_data[n] = first_data_held;
  end

  // join
  assign pair_release = pair_valid & (pair_sent | (word_push & pair_upper & (state == SEND_PAIRS))) & (~vec_valid | vec_ready);
  assign join_fire = (&first_valid) & (&relay_valid) & (~pair_valid | pair_release);
  assign relay_out_ready = join_fire ? 4'hf : ~first_valid;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= '0;
    end else if (join_fire) begin
      first_valid <= '0;
    end else begin
      first_valid <= first_valid | relay_valid;
    end
  end

  sct_clock_gate u_pair_gate (
    .clk(unit_clk),
    .enable(join_fire),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int n = 0; n < 4; n++) begin
      pair_data[64*n +: 32] <= first_data[n];
      pair_data[64*n + 32 +: 32] <= relay_data[n];
    end
    pair_last <= &relay_last;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_upper <= 1'b0;
      pair_sent <= 1'b0;
      vec_valid <= 1'b0;
    end else begin
      if (join_fire) begin
        pair_valid <= 1'b1;
        pair_upper <= 1'b0;
        pair_sent <= 1'b0;
        vec_valid <= run_kind;
      end else begin
        if (pair_release) begin
          pair_valid <= 1'b0;
        end
        if (vec_ready) begin
          vec_valid <= 1'b0;
        end
        if (word_push & (state == SEND_PAIRS)) begin
          pair_upper <= 1'b1;
          pair_sent <= pair_upper;
        end
      end
    end
  end

  assign vec_data = pair_data;
  assign vec_last = pair_last;

  // record sequence
  always_comb begin
    word_valid = 1'b0;
    word_last = 1'b0;
    word_data = '0;
    case (state)
      SEND_HEADER: begin
        word_valid = 1'b1;
        word_data[15:0] = run_slot;
        word_data[16] = run_kind;
        word_data[47:32] = run_mask;
      end
      SEND_PAIRS: begin
        word_valid = pair_valid & ~pair_sent;
        word_last = pair_upper & pair_last & ~run_kind;
        word_data = pair_upper ? pair_data[255:128] : pair_data[127:0];
      end
      SEND_DIRECTION: begin
        word_valid = dir_valid;
        word_data = dir_data;
      end
      SEND_TRAILER: begin
        word_valid = direction_seen;
        word_last = 1'b1;
        word_data[15:0] = direction_mask;
        word_data[31:16] = run_mask;
        word_data[47:32] = run_slot;
      end
      default: begin
        word_valid = 1'b0;
      end
    endcase
  end

  assign word_push = word_valid & word_ready;
  assign dir_ready = word_ready & (state == SEND_DIRECTION);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      direction_count <= '0;
      direction_seen <= 1'b0;
      direction_mask <= '0;
    end else begin
      if (dir_done) begin
        direction_seen <= 1'b1;
        direction_mask <= dir_mask;
      end
      case (state)
        IDLE: begin
          if (run_start) begin
            state <= SEND_HEADER;
            direction_seen <= 1'b0;
            direction_count <= '0;
          end
        end
        SEND_HEADER: begin
          if (word_push) begin
            state <= SEND_PAIRS;
          end
        end
        SEND_PAIRS: begin
          if (word_push & pair_upper & pair_last) begin
            state <= run_kind ? SEND_DIRECTION : IDLE;
          end
        end
        SEND_DIRECTION: begin
          if (word_push) begin
            direction_count <= direction_count + 5'd1;
            if (direction_count == LAST_DIRECTION_WORD) begin
              state <= SEND_TRAILER;
            end
          end
        end
        SEND_TRAILER: begin
          if (word_push) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // output register and skid
  assign tap_pop = tap_valid & tap_ready;
  assign tap_advance = ~tap_valid | tap_ready;

  sct_clock_gate u_tap_skid_gate (
    .clk(unit_clk),
    .enable(word_ready),
    .test_enable(scan_en),
    .gated_clk(tap_skid_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_last <= 1'b0;
      tap_data <= '0;
    end else if (tap_advance) begin
      if (tap_skid_valid) begin
        tap_valid <= 1'b1;
        tap_last <= tap_skid_last;
        tap_data <= tap_skid_data;
      end else begin
        tap_valid <= word_push;
        tap_last <= word_push & word_last;
        tap_data <= word_push ? word_data : '0;
      end
    end
  end

  always_ff @(posedge tap_skid_clk) begin
    tap_skid_last <= word_last;
    tap_skid_data <= word_data;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_skid_valid <= 1'b0;
      word_ready <= 1'b0;
      record_done <= 1'b0;
    end else begin
      tap_skid_valid <= ~tap_advance & (tap_skid_valid | word_push);
      word_ready <= tap_advance | ~(tap_skid_valid | word_push);
      record_done <= tap_pop & tap_last;
    end
  end

  // unit clock gate
  logic       unit_busy;
  logic [3:0] settle_count;
  logic       unit_enable;

  // A record waiting for pairs, directions or their end changes nothing until these arrive.
  assign unit_busy = run_start | dir_done | dir_valid | (state == SEND_HEADER) | ((state == SEND_TRAILER) & direction_seen)
                   | pair_valid | vec_valid | tap_valid | tap_skid_valid
                   | (|est_valid) | (|pin_valid) | (|relay_valid) | (|first_valid);

  // The gate stays open for fifteen cycles after the last activity, so that the stages
  // have taken the zero that est_data returns to before the clock stops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '1;
    end else if (unit_busy) begin
      settle_count <= '1;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  assign unit_enable = unit_busy | (settle_count != '0);

  sct_clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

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
      if (run_start) begin
        a_start_idle: assert (state == IDLE);
      end
      if (!tap_valid) begin
        a_tap_zero: assert (tap_data == '0);
      end
      if (join_fire) begin
        a_last_aligned: assert ((&relay_last) | ~(|relay_last));
      end
    end
  end
`endif

endmodule
