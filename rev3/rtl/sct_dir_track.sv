module sct_dir_track (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // run control
  input  logic         start,
  input  logic [15:0]  cfg_dir_floor,
  input  logic         cfg_freeze,

  // covariance read port
  output logic         rd_req,
  output logic [9:0]   rd_entry,
  input  logic [47:0]  rd_data,

  // direction vectors
  output logic         dir_valid,
  output logic [127:0] dir_data,
  input  logic         dir_ready,
  output logic         dir_done,
  output logic [15:0]  dir_mask,

  // memory clear after reset
  output logic         dir_sweep_done,

  // sequence running, so rd_entry may move
  output logic         busy
);

  localparam int UNIT = 16384;

  typedef enum logic [3:0] {
    SWEEP,
    IDLE,
    LOAD,
    MAC,
    MAC_WAIT,
    DECIDE,
    NORMALIZE,
    RECIPROCAL,
    DIVIDE,
    SCALE,
    SCALE_WAIT,
    WRITE,
    SEND
  } state_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] ant_i;
    logic [2:0] ant_j;
    logic       conj;
    logic       diag;
    logic       first;
    logic       last;
    logic       pass_end;
  } issue_tag_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] ant_i;
    logic       first;
    logic       last;
    logic       pass_end;
    logic       scale;
  } op_tag_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] ant_i;
    logic       last;
    logic       pass_end;
    logic       scale;
  } result_tag_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] row;
  } load_tag_t;

  logic        unit_clk;
  state_t      state;
  logic [5:0]  step;
  logic [3:0]  user;
  logic [15:0] floor_value;
  logic        freeze_value;
  logic        restart;
  logic [2:0]  issue_i;
  logic [2:0]  issue_j;
  logic        send_word;
  logic        mac_done;
  logic        scale_done;

  // vector memory
  logic        vec_req;
  logic        vec_write;
  logic [5:0]  vec_addr;
  logic [63:0] vec_wdata;
  logic [63:0] vec_rdata;

  sct_sram_64x64 u_dirvec (
    .clk(clk),
    .input_clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .req(vec_req),
    .write(vec_write),
    .addr(vec_addr),
    .wdata(vec_wdata),
    .rdata(vec_rdata)
  );

  // direction vector w, {im, re} per antenna
  logic [31:0] w_vec [8];
  logic [31:0] w_next [8];
  logic [7:0]  w_load;
  logic [7:0]  w_clk;

  // power-method result y, {im, re} per antenna
  logic [85:0] y_vec [8];
  logic [7:0]  y_load;
  logic [7:0]  y_clk;

  // norms, where zero counts as below any floor so that nothing divides by zero, and a
  // frozen update passes neither test
  logic [42:0] max_norm;
  logic [23:0] diag_max;
  logic [2:0]  diag_index;
  logic        norm_pass;
  logic        diag_pass;

  assign norm_pass = ~freeze_value & (max_norm != '0) & (max_norm >= {13'd0, floor_value, 14'd0});
  assign diag_pass = ~freeze_value & (diag_max != '0) & ($signed(25'($signed(diag_max))) >= $signed({9'd0, floor_value}));

  // reciprocal of the normalised norm
  logic [5:0]  shift_amount;
  logic [5:0]  leading_one;
  logic [15:0] divisor;
  logic [15:0] remainder;
  logic [15:0] reciprocal;
  logic [16:0] trial;

  assign trial = {remainder, 1'b0};

  always_comb begin
    leading_one = '0;
    for (int b = 0; b < 43; b++) begin
      if (max_norm[b]) begin
        leading_one = 6'(b);
      end
    end
  end

  // y' = y >>> (L - 16), or y << (16 - L), with the norm through the same shifter
  logic signed [42:0] shift_in_re;
  logic signed [42:0] shift_in_im;
  logic signed [16:0] shifted_re;
  logic signed [16:0] shifted_im;

  assign shift_in_re = (state == RECIPROCAL) ? max_norm : y_vec[step[2:0]][42:0];
  assign shift_in_im = y_vec[step[2:0]][85:43];
  assign shifted_re = 17'($signed({shift_in_re, 15'd0}) >>> shift_amount);
  assign shifted_im = 17'($signed({shift_in_im, 15'd0}) >>> shift_amount);

  // sequence
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SWEEP;
      step <= '0;
      user <= '0;
      floor_value <= '0;
      freeze_value <= 1'b0;
      restart <= 1'b0;
      issue_i <= '0;
      issue_j <= '0;
      send_word <= 1'b0;
      shift_amount <= '0;
      divisor <= '0;
      remainder <= '0;
      reciprocal <= '0;
      dir_mask <= '0;
      dir_done <= 1'b0;
      dir_sweep_done <= 1'b0;
    end else begin
      dir_done <= 1'b0;
      case (state)
        SWEEP: begin
          step <= step + 6'd1;
          if (step == 6'd63) begin
            state <= IDLE;
            dir_sweep_done <= 1'b1;
          end
        end

        IDLE: begin
          if (start) begin
            state <= LOAD;
            step <= '0;
            user <= '0;
            floor_value <= cfg_dir_floor;
            freeze_value <= cfg_freeze;
            dir_mask <= '0;
          end
        end

        LOAD: begin
          step <= step + 6'd1;
          if (step == 6'd3) begin
            state <= MAC;
            restart <= 1'b0;
            issue_i <= '0;
            issue_j <= '0;
          end
        end

        MAC: begin
          if (restart | (issue_j == 3'd7)) begin
            issue_i <= issue_i + 3'd1;
            issue_j <= restart ? diag_index : 3'd0;
            if (issue_i == 3'd7) begin
              state <= MAC_WAIT;
            end
          end else begin
            issue_j <= issue_j + 3'd1;
          end
        end

        MAC_WAIT: begin
          if (mac_done) begin
            state <= DECIDE;
          end
        end

        // restart from the strongest diagonal when R w falls below the floor
        DECIDE: begin
          if (restart | norm_pass) begin
            state <= NORMALIZE;
            dir_mask[user] <= 1'b1;
          end else if (diag_pass) begin
            state <= MAC;
            restart <= 1'b1;
            issue_i <= '0;
            issue_j <= diag_index;
          end else begin
            state <= SEND;
            send_word <= 1'b0;
          end
        end

        NORMALIZE: begin
          state <= RECIPROCAL;
          shift_amount <= leading_one;
        end

        // restoring division of 2^30 by m', one quotient bit a cycle
        RECIPROCAL: begin
          state <= DIVIDE;
          step <= '0;
          divisor <= shifted_re[15:0];
          remainder <= 16'(UNIT);
          reciprocal <= '0;
        end

        DIVIDE: begin
          step <= step + 6'd1;
          if (trial >= {1'b0, divisor}) begin
            remainder <= 16'(trial - {1'b0, divisor});
            reciprocal <= {reciprocal[14:0], 1'b1};
          end else begin
            remainder <= trial[15:0];
            reciprocal <= {reciprocal[14:0], 1'b0};
          end
          if (step == 6'd15) begin
            state <= SCALE;
            step <= '0;
          end
        end

        SCALE: begin
          step <= step + 6'd1;
          if (step == 6'd7) begin
            state <= SCALE_WAIT;
          end
        end

        SCALE_WAIT: begin
          if (scale_done) begin
            state <= WRITE;
            step <= '0;
          end
        end

        WRITE: begin
          step <= step + 6'd1;
          if (step == 6'd3) begin
            state <= SEND;
            send_word <= 1'b0;
          end
        end

        SEND: begin
          if (dir_ready) begin
            send_word <= 1'b1;
            if (send_word) begin
              if (user == 4'd15) begin
                state <= IDLE;
                dir_done <= 1'b1;
              end else begin
                state <= LOAD;
                step <= '0;
                user <= user + 4'd1;
              end
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign dir_valid = (state == SEND);
  assign busy = (state != IDLE);
  assign dir_data = send_word ? {w_vec[7], w_vec[6], w_vec[5], w_vec[4]} : {w_vec[3], w_vec[2], w_vec[1], w_vec[0]};

  // vector memory requests
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_req <= 1'b0;
      vec_write <= 1'b0;
    end else begin
      vec_req <= (state == SWEEP) | (state == LOAD) | (state == WRITE);
      vec_write <= (state == SWEEP) | (state == WRITE);
    end
  end

  // after reset each w is the unit vector on antenna 0
  always_ff @(posedge unit_clk) begin
    if (state == SWEEP) begin
      vec_addr <= step;
      vec_wdata <= (step[1:0] == 2'd0) ? 64'(UNIT) : 64'd0;
    end else begin
      vec_addr <= {user, step[1:0]};
      vec_wdata <= {w_vec[{step[1:0], 1'b1}], w_vec[{step[1:0], 1'b0}]};
    end
  end

  // w rows arrive two cycles after their request
  load_tag_t load_tag [0:2];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s <= 2; s++) begin
        load_tag[s] <= '0;
      end
    end else begin
      load_tag[0].valid <= (state == LOAD);
      load_tag[0].row <= step[1:0];
      load_tag[1] <= load_tag[0];
      load_tag[2] <= load_tag[1];
    end
  end

  // covariance reads, entry 36u + e with e counting (0,0) .. (0,7), (1,1) .. (7,7)
  function automatic logic [9:0] entry_index(logic [3:0] u, logic [2:0] i, logic [2:0] j);
    logic [2:0] low;
    logic [2:0] high;
    logic [5:0] base;
    low = (i < j) ? i : j;
    high = (i < j) ? j : i;
    case (low)
      3'd0: base = 6'd0;
      3'd1: base = 6'd8;
      3'd2: base = 6'd15;
      3'd3: base = 6'd21;
      3'd4: base = 6'd26;
      3'd5: base = 6'd30;
      3'd6: base = 6'd33;
      default: base = 6'd35;
    endcase
    return 10'(u) * 10'd36 + 10'(base) + 10'(high - low);
  endfunction

  // the entry is on rd_data five cycles after rd_req
  issue_tag_t issue_tag [0:5];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      for (int s = 0; s <= 5; s++) begin
        issue_tag[s] <= '0;
      end
    end else begin
      rd_req <= (state == MAC);
      issue_tag[0].valid <= (state == MAC);
      issue_tag[0].ant_i <= issue_i;
      issue_tag[0].ant_j <= issue_j;
      issue_tag[0].conj <= issue_i > issue_j;
      issue_tag[0].diag <= (issue_i == issue_j) & ~restart;
      issue_tag[0].first <= restart | (issue_j == 3'd0);
      issue_tag[0].last <= restart | (issue_j == 3'd7);
      issue_tag[0].pass_end <= (restart | (issue_j == 3'd7)) & (issue_i == 3'd7);
      for (int s = 1; s <= 5; s++) begin
        issue_tag[s] <= issue_tag[s-1];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    rd_entry <= entry_index(user, issue_i, issue_j);
  end

  // strongest diagonal, lowest antenna on a tie
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_max <= '0;
      diag_index <= '0;
    end else if (issue_tag[5].valid & issue_tag[5].diag) begin
      if ((issue_tag[5].ant_i == 3'd0) | ($signed(rd_data[23:0]) > $signed(diag_max))) begin
        diag_max <= rd_data[23:0];
        diag_index <= issue_tag[5].ant_i;
      end
    end
  end

  // operands: R_ij w_j, conj(R_ji) w_j below the diagonal, or r y'_i
  logic signed [23:0] a_re;
  logic signed [24:0] a_im;
  logic signed [16:0] b_re;
  logic signed [16:0] b_im;
  logic signed [24:0] entry_im;
  op_tag_t            op_tag;

  assign entry_im = 25'($signed(rd_data[47:24]));

  always_ff @(posedge unit_clk) begin
    if (issue_tag[5].valid) begin
      a_re <= rd_data[23:0];
      a_im <= issue_tag[5].conj ? -entry_im : entry_im;
      if (restart) begin
        b_re <= 17'(UNIT);
        b_im <= '0;
      end else begin
        b_re <= 17'($signed(w_vec[issue_tag[5].ant_j][15:0]));
        b_im <= 17'($signed(w_vec[issue_tag[5].ant_j][31:16]));
      end
    end else begin
      a_re <= 24'(reciprocal);
      a_im <= '0;
      b_re <= shifted_re;
      b_im <= shifted_im;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_tag <= '0;
    end else if (issue_tag[5].valid) begin
      op_tag.valid <= 1'b1;
      op_tag.ant_i <= issue_tag[5].ant_i;
      op_tag.first <= issue_tag[5].first;
      op_tag.last <= issue_tag[5].last;
      op_tag.pass_end <= issue_tag[5].pass_end;
      op_tag.scale <= 1'b0;
    end else begin
      op_tag.valid <= (state == SCALE);
      op_tag.ant_i <= step[2:0];
      op_tag.first <= 1'b1;
      op_tag.last <= 1'b1;
      op_tag.pass_end <= (step[2:0] == 3'd7);
      op_tag.scale <= 1'b1;
    end
  end

  // multiplier, first stage on the low nine and high eight bits of b
  logic signed [9:0]  b_re_low;
  logic signed [9:0]  b_im_low;
  logic signed [7:0]  b_re_high;
  logic signed [7:0]  b_im_high;
  logic signed [33:0] rr_low;
  logic signed [31:0] rr_high;
  logic signed [34:0] ii_low;
  logic signed [32:0] ii_high;
  logic signed [33:0] ri_low;
  logic signed [31:0] ri_high;
  logic signed [34:0] ir_low;
  logic signed [32:0] ir_high;
  op_tag_t            product_tag;

  assign b_re_low = {1'b0, b_re[8:0]};
  assign b_im_low = {1'b0, b_im[8:0]};
  assign b_re_high = b_re[16:9];
  assign b_im_high = b_im[16:9];

  always_ff @(posedge unit_clk) begin
    rr_low <= a_re * b_re_low;
    rr_high <= a_re * b_re_high;
    ii_low <= a_im * b_im_low;
    ii_high <= a_im * b_im_high;
    ri_low <= a_re * b_im_low;
    ri_high <= a_re * b_im_high;
    ir_low <= a_im * b_re_low;
    ir_high <= a_im * b_re_high;
  end

  // second stage: complex term
  logic signed [41:0] term_re;
  logic signed [41:0] term_im;
  op_tag_t            term_tag;

  always_ff @(posedge unit_clk) begin
    term_re <= 42'(rr_low) + (42'(rr_high) <<< 9) - 42'(ii_low) - (42'(ii_high) <<< 9);
    term_im <= 42'(ri_low) + (42'(ri_high) <<< 9) + 42'(ir_low) + (42'(ir_high) <<< 9);
  end

  // accumulate
  logic signed [42:0] acc_re;
  logic signed [42:0] acc_im;
  result_tag_t        acc_tag;

  always_ff @(posedge unit_clk) begin
    if (term_tag.first) begin
      acc_re <= 43'(term_re);
      acc_im <= 43'(term_im);
    end else begin
      acc_re <= acc_re + 43'(term_re);
      acc_im <= acc_im + 43'(term_im);
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_tag <= '0;
      term_tag <= '0;
      acc_tag <= '0;
    end else begin
      product_tag <= op_tag;
      term_tag <= product_tag;
      acc_tag.valid <= term_tag.valid;
      acc_tag.ant_i <= term_tag.ant_i;
      acc_tag.last <= term_tag.last;
      acc_tag.pass_end <= term_tag.pass_end;
      acc_tag.scale <= term_tag.scale;
    end
  end

  // results into y or, when scaling, into w
  logic acc_result;

  assign acc_result = acc_tag.valid & acc_tag.last;

  for (genvar a = 0; a < 8; a++) begin : g_vector
    assign y_load[a] = acc_result & ~acc_tag.scale & (acc_tag.ant_i == 3'(a));
    assign w_load[a] = (load_tag[2].valid & (load_tag[2].row == 2'(a / 2))) | (acc_result & acc_tag.scale & (acc_tag.ant_i == 3'(a)));
    assign w_next[a] = load_tag[2].valid ? vec_rdata[32*(a%2) +: 32] : {acc_im[31:16], acc_re[31:16]};

    sct_clock_gate u_y_gate (
      .clk(unit_clk),
      .enable(y_load[a]),
      .test_enable(scan_en),
      .gated_clk(y_clk[a])
    );

    sct_clock_gate u_w_gate (
      .clk(unit_clk),
      .enable(w_load[a]),
      .test_enable(scan_en),
      .gated_clk(w_clk[a])
    );

    logic [85:0] y_stored;
    logic [31:0] w_stored;

    always_ff @(posedge y_clk[a]) begin
      y_stored <= {acc_im, acc_re};
    end

    always_ff @(posedge w_clk[a]) begin
      w_stored <= w_next[a];
    end

    assign y_vec[a] = y_stored;
    assign w_vec[a] = w_stored;
  end

  // largest part of y
  logic        abs_valid;
  logic        abs_end;
  logic [42:0] abs_re;
  logic [42:0] abs_im;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid <= 1'b0;
      abs_end <= 1'b0;
      mac_done <= 1'b0;
      scale_done <= 1'b0;
    end else begin
      abs_valid <= acc_result & ~acc_tag.scale;
      abs_end <= acc_result & ~acc_tag.scale & acc_tag.pass_end;
      mac_done <= abs_valid & abs_end;
      scale_done <= acc_result & acc_tag.scale & acc_tag.pass_end;
    end
  end

  always_ff @(posedge unit_clk) begin
    abs_re <= acc_re[42] ? 43'(-acc_re) : 43'(acc_re);
    abs_im <= acc_im[42] ? 43'(-acc_im) : 43'(acc_im);
  end

  logic [42:0] abs_larger;
  logic        pass_start;

  assign abs_larger = (abs_re >= abs_im) ? abs_re : abs_im;
  assign pass_start = (state == LOAD) | ((state == DECIDE) & ~restart & ~norm_pass & diag_pass);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_norm <= '0;
    end else if (pass_start) begin
      max_norm <= '0;
    end else if (abs_valid & (abs_larger > max_norm)) begin
      max_norm <= abs_larger;
    end
  end

  // unit clock gate
  logic       unit_busy;
  logic [3:0] settle_count;
  logic       unit_enable;

  assign unit_busy = busy | start;

  // The gate stays open for fifteen cycles after the sequence returns to idle, so that
  // the issue, operand, product and result pipelines have settled when the clock stops.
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

  assert property (@(posedge clk) disable iff (!checks_on) start |-> state == IDLE)
    else $error("direction start while busy");
  assert property (@(posedge clk) disable iff (!checks_on) state == RECIPROCAL |-> shifted_re[16:15] == 2'b01)
    else $error("normalised norm out of range");
  assert property (@(posedge clk) disable iff (!checks_on) state == NORMALIZE |-> max_norm != '0)
    else $error("zero norm normalised");
`endif

endmodule
