module sct_cov_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // tap vectors, one per (user, tap) pair
  input  logic         vec_valid,
  input  logic [255:0] vec_data,
  input  logic         vec_last,
  output logic         vec_ready,

  // run control
  input  logic         run_start,
  input  logic         run_kind,
  input  logic [15:0]  run_mask,
  input  logic [3:0]   cfg_cov_shift,
  output logic         cov_done,

  // memory clear after reset
  input  logic         dir_sweep_done,
  output logic         sweep_done,

  // read port of the direction unit, rd_data holds the entry from the
  // fifth cycle after rd_req
  input  logic         rd_req,
  input  logic [9:0]   rd_entry,
  output logic [47:0]  rd_data,

  // direction unit running, so rd_entry may move
  input  logic         dir_busy
);

  localparam int BANK_ROWS = 192;
  localparam int LAST_ENTRY = 35;

  typedef struct packed {
    logic       valid;
    logic       upper_half;
    logic       present;
    logic       final_entry;
    logic [1:0] bank;
    logic [7:0] row;
  } entry_tag_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] bank;
  } read_tag_t;

  logic unit_clk;

  // sweep
  logic       sweeping;
  logic [7:0] sweep_row;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'(BANK_ROWS - 1)) begin
        sweeping <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= ~sweeping & dir_sweep_done;
    end
  end

  // run settings
  logic        run_refined;
  logic [15:0] user_mask;
  logic [3:0]  cov_shift;
  logic        vec_accept;
  logic        vec_load;

  assign vec_accept = vec_valid & vec_ready;
  assign vec_load = vec_accept & run_refined;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_refined <= 1'b0;
    end else if (run_start) begin
      run_refined <= run_kind;
    end else if (vec_accept & vec_last) begin
      run_refined <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      user_mask <= '0;
      cov_shift <= '0;
    end else if (run_start & run_kind) begin
      user_mask <= run_mask;
      cov_shift <= cfg_cov_shift;
    end
  end

  // user buffer
  logic [6:0]   pair_count;
  logic         buffer_full;
  logic [3:0]   buffer_user;
  logic         buffer_release;
  logic [7:0]   tap_load;
  logic [7:0]   tap_clk;
  logic [255:0] tap_buffer [8];

  assign vec_ready = ~sweeping & ~buffer_full;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= '0;
    end else if (run_start | (vec_accept & vec_last)) begin
      pair_count <= '0;
    end else if (vec_accept) begin
      pair_count <= pair_count + 7'd1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
      buffer_user <= '0;
    end else if (vec_load & (pair_count[2:0] == 3'd7)) begin
      buffer_full <= 1'b1;
      buffer_user <= pair_count[6:3];
    end else if (buffer_release) begin
      buffer_full <= 1'b0;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_tap
    assign tap_load[k] = vec_load & (pair_count[2:0] == 3'(k));

    sct_clock_gate u_gate (
      .clk(unit_clk),
      .enable(tap_load[k]),
      .test_enable(scan_en),
      .gated_clk(tap_clk[k])
    );

    logic [255:0] stored;

    always_ff @(posedge tap_clk[k]) begin
      stored <= vec_data;
    end

    assign tap_buffer[k] = stored;
  end

  // entry sequence, one entry every two cycles, taps 0 to 3 in the lower
  // half and taps 4 to 7 in the upper. Every user starts in bank 0, and a
  // write meets the read of the entry two places later, so another bank.
  // Since 36 is a multiple of three the bank order runs on across users,
  // whatever their spacing.
  logic       engine_active;
  logic       upper_half;
  logic [5:0] entry;
  logic [2:0] ant_i;
  logic [2:0] ant_j;
  logic [1:0] entry_bank;
  logic [7:0] entry_row;
  logic [3:0] engine_user;

  // the upper half reads taps 4 to 7 only, so tap 0 may reload during it
  assign buffer_release = engine_active & ~upper_half & (entry == 6'(LAST_ENTRY));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
      upper_half <= 1'b0;
      entry <= '0;
      ant_i <= '0;
      ant_j <= '0;
      entry_bank <= '0;
      entry_row <= '0;
      engine_user <= '0;
    end else if (!engine_active) begin
      if (buffer_full) begin
        engine_active <= 1'b1;
        upper_half <= 1'b0;
        entry <= '0;
        ant_i <= '0;
        ant_j <= '0;
        entry_bank <= '0;
        entry_row <= {buffer_user, 3'b000} + {1'b0, buffer_user, 2'b00};
        engine_user <= buffer_user;
      end
    end else begin
      upper_half <= ~upper_half;
      if (upper_half) begin
        entry <= entry + 6'd1;
        if (ant_j == 3'd7) begin
          ant_i <= ant_i + 3'd1;
          ant_j <= ant_i + 3'd1;
        end else begin
          ant_j <= ant_j + 3'd1;
        end
        if (entry_bank == 2'd2) begin
          entry_bank <= 2'd0;
          entry_row <= entry_row + 8'd1;
        end else begin
          entry_bank <= entry_bank + 2'd1;
        end
        if (entry == 6'(LAST_ENTRY)) begin
          engine_active <= 1'b0;
        end
      end
    end
  end

  // entry tags along the pipeline, one a cycle
  entry_tag_t tag [1:5];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 5; s++) begin
        tag[s] <= '0;
      end
    end else begin
      tag[1].valid <= engine_active;
      tag[1].upper_half <= upper_half;
      tag[1].present <= user_mask[engine_user];
      tag[1].final_entry <= (engine_user == 4'd15) & (entry == 6'(LAST_ENTRY));
      tag[1].bank <= entry_bank;
      tag[1].row <= entry_row;
      for (int s = 2; s <= 5; s++) begin
        tag[s] <= tag[s-1];
      end
    end
  end

  // operands h_i(k) and h_j(k) of the current half
  logic [255:0] half_taps [4];
  logic [31:0]  op_row [4];
  logic [31:0]  op_col [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      half_taps[k] = upper_half ? tap_buffer[k+4] : tap_buffer[k];
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int k = 0; k < 4; k++) begin
      op_row[k] <= half_taps[k][32*ant_i +: 32];
      op_col[k] <= half_taps[k][32*ant_j +: 32];
    end
  end

  // products, split on the low and high bytes of h_j
  logic signed [15:0] row_re [4];
  logic signed [15:0] row_im [4];
  logic signed [8:0]  col_re_low [4];
  logic signed [8:0]  col_im_low [4];
  logic signed [7:0]  col_re_high [4];
  logic signed [7:0]  col_im_high [4];
  logic signed [25:0] re_low [4];
  logic signed [24:0] re_high [4];
  logic signed [25:0] im_low [4];
  logic signed [24:0] im_high [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      row_re[k] = op_row[k][15:0];
      row_im[k] = op_row[k][31:16];
      col_re_low[k] = {1'b0, op_col[k][7:0]};
      col_im_low[k] = {1'b0, op_col[k][23:16]};
      col_re_high[k] = op_col[k][15:8];
      col_im_high[k] = op_col[k][31:24];
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int k = 0; k < 4; k++) begin
      re_low[k] <= row_re[k] * col_re_low[k] + row_im[k] * col_im_low[k];
      re_high[k] <= row_re[k] * col_re_high[k] + row_im[k] * col_im_high[k];
      im_low[k] <= row_im[k] * col_re_low[k] - row_re[k] * col_im_low[k];
      im_high[k] <= row_im[k] * col_re_high[k] - row_re[k] * col_im_high[k];
    end
  end

  // h_i conj(h_j) summed over the taps
  logic signed [32:0] re_tap [4];
  logic signed [32:0] im_tap [4];
  logic signed [33:0] re_pair [2];
  logic signed [33:0] im_pair [2];
  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      re_tap[k] = 33'(re_low[k]) + (33'(re_high[k]) <<< 8);
      im_tap[k] = 33'(im_low[k]) + (33'(im_high[k]) <<< 8);
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int p = 0; p < 2; p++) begin
      re_pair[p] <= 34'(re_tap[2*p]) + 34'(re_tap[2*p+1]);
      im_pair[p] <= 34'(im_tap[2*p]) + 34'(im_tap[2*p+1]);
    end
  end

  // the upper half adds to the lower, absent users contribute nothing
  always_ff @(posedge unit_clk) begin
    if (!tag[3].present) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (tag[3].upper_half) begin
      sum_re <= sum_re + 36'(re_pair[0]) + 36'(re_pair[1]);
      sum_im <= sum_im + 36'(im_pair[0]) + 36'(im_pair[1]);
    end else begin
      sum_re <= 36'(re_pair[0]) + 36'(re_pair[1]);
      sum_im <= 36'(im_pair[0]) + 36'(im_pair[1]);
    end
  end

  // banks
  logic [2:0]  bank_req;
  logic [2:0]  bank_write;
  logic [7:0]  bank_addr [3];
  logic [47:0] bank_wdata;
  logic [47:0] bank_rdata [3];

  sct_sram_256x48 u_cov0 (
    .clk(clk),
    .input_clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .req(bank_req[0]),
    .write(bank_write[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[0])
  );

  sct_sram_256x48 u_cov1 (
    .clk(clk),
    .input_clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .req(bank_req[1]),
    .write(bank_write[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[1])
  );

  sct_sram_256x48 u_cov2 (
    .clk(clk),
    .input_clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .req(bank_req[2]),
    .write(bank_write[2]),
    .addr(bank_addr[2]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[2])
  );

  // update R - (R >>> s) + (S >>> 10)
  logic [47:0]        old_entry;
  logic signed [23:0] old_re;
  logic signed [23:0] old_im;
  logic signed [26:0] next_re;
  logic signed [26:0] next_im;
  logic signed [26:0] update_re;
  logic signed [26:0] update_im;

  always_comb begin
    case (tag[4].bank)
      2'd0: old_entry = bank_rdata[0];
      2'd1: old_entry = bank_rdata[1];
      default: old_entry = bank_rdata[2];
    endcase
  end

  assign old_re = old_entry[23:0];
  assign old_im = old_entry[47:24];

  always_comb begin
    next_re = 27'(old_re) - 27'(old_re >>> cov_shift) + 27'(sum_re >>> 10);
    next_im = 27'(old_im) - 27'(old_im >>> cov_shift) + 27'(sum_im >>> 10);
  end

  always_ff @(posedge unit_clk) begin
    update_re <= next_re;
    update_im <= next_im;
  end

  function automatic logic [23:0] saturate(logic signed [26:0] value);
    if (value > 27'sd8388607) begin
      return 24'h7fffff;
    end else if (value < -27'sd8388608) begin
      return 24'h800000;
    end else begin
      return value[23:0];
    end
  endfunction

  // the bank write data stays zero from reset through the sweep
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wdata <= '0;
    end else if (tag[5].valid & tag[5].upper_half) begin
      bank_wdata <= {saturate(update_im), saturate(update_re)};
    end
  end

  // direction unit address, row = entry * 683 >> 11 is exact below 576
  logic       read_valid;
  logic [7:0] read_row;
  logic [1:0] read_bank;
  logic [7:0] entry_quotient;

  assign entry_quotient = 8'((20'(rd_entry) * 20'd683) >> 11);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_req;
    end
  end

  always_ff @(posedge unit_clk) begin
    read_row <= entry_quotient;
    read_bank <= 2'(rd_entry - 10'(entry_quotient) * 10'd3);
  end

  // bank requests, at most one source per bank and cycle
  logic [2:0] update_read;
  logic [2:0] update_write;
  logic [2:0] direction_read;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      update_read[b] = tag[1].valid & tag[1].upper_half & (tag[1].bank == 2'(b));
      update_write[b] = tag[5].valid & tag[5].upper_half & (tag[5].bank == 2'(b));
      direction_read[b] = read_valid & (read_bank == 2'(b));
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_req <= '0;
      bank_write <= '0;
    end else begin
      bank_req <= {3{sweeping}} | update_read | update_write | direction_read;
      bank_write <= {3{sweeping}} | update_write;
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int b = 0; b < 3; b++) begin
      if (sweeping) begin
        bank_addr[b] <= sweep_row;
      end else if (update_write[b]) begin
        bank_addr[b] <= tag[5].row;
      end else if (update_read[b]) begin
        bank_addr[b] <= tag[1].row;
      end else begin
        bank_addr[b] <= read_row;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_done <= 1'b0;
    end else begin
      cov_done <= tag[5].valid & tag[5].upper_half & tag[5].final_entry;
    end
  end

  // direction reads, data two cycles after the bank request
  read_tag_t read_tag [1:3];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        read_tag[s] <= '0;
      end
    end else begin
      read_tag[1].valid <= read_valid;
      read_tag[1].bank <= read_bank;
      read_tag[2] <= read_tag[1];
      read_tag[3] <= read_tag[2];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (read_tag[3].valid) begin
      case (read_tag[3].bank)
        2'd0: rd_data <= bank_rdata[0];
        2'd1: rd_data <= bank_rdata[1];
        default: rd_data <= bank_rdata[2];
      endcase
    end
  end

  // unit clock gate
  logic       unit_busy;
  logic [3:0] settle_count;
  logic       unit_enable;

  assign unit_busy = ~sweep_done | run_start | vec_valid | buffer_full | engine_active | dir_busy;

  // The gate stays open for fifteen cycles after the last activity, so that the operand,
  // product, tag and read pipelines have settled when the clock stops.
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
  // read-modify-write checks, counted where the bank requests are loaded
  logic [2:0] rmw_age [3][256];
  logic       rmw_overdue;
  logic       update_busy;
  // a register starts unknown: checks begin only after a reset has been seen
  logic       checks_on = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 3; b++) begin
        for (int r = 0; r < 256; r++) begin
          rmw_age[b][r] <= '0;
        end
      end
    end else begin
      for (int b = 0; b < 3; b++) begin
        for (int r = 0; r < 256; r++) begin
          if (rmw_age[b][r] != 3'd0 && rmw_age[b][r] != 3'd7) begin
            rmw_age[b][r] <= rmw_age[b][r] + 3'd1;
          end
        end
        if (update_write[b]) begin
          rmw_age[b][tag[5].row] <= 3'd0;
        end
        if (update_read[b]) begin
          rmw_age[b][tag[1].row] <= 3'd1;
        end
      end
    end
  end

  always_comb begin
    rmw_overdue = 1'b0;
    for (int b = 0; b < 3; b++) begin
      for (int r = 0; r < 256; r++) begin
        if (rmw_age[b][r] == 3'd7) begin
          rmw_overdue = 1'b1;
        end
      end
    end
  end

  assign update_busy = engine_active | tag[1].valid | tag[2].valid | tag[3].valid | tag[4].valid | tag[5].valid;

  for (genvar b = 0; b < 3; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!checks_on) !((update_read[b] | direction_read[b]) & update_write[b]))
      else $error("bank %0d read and written in one cycle", b);
    assert property (@(posedge clk) disable iff (!checks_on) update_read[b] |-> rmw_age[b][tag[1].row] == 3'd0)
      else $error("bank %0d row %0d read again before its write", b, tag[1].row);
    assert property (@(posedge clk) disable iff (!checks_on) update_write[b] |-> rmw_age[b][tag[5].row] inside {[3'd1:3'd6]})
      else $error("bank %0d row %0d written without a read in the last six cycles", b, tag[5].row);
  end

  assert property (@(posedge clk) disable iff (!checks_on) !rmw_overdue)
    else $error("covariance entry not written within six cycles of its read");
  assert property (@(posedge clk) disable iff (!checks_on) read_valid |-> !update_busy && !sweeping)
    else $error("direction read while the covariance update runs");
`endif

endmodule
