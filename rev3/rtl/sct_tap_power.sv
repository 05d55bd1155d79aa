module sct_tap_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // estimates from the hold chain
  input  logic        in_valid,
  input  logic        in_shift,
  input  logic [7:0]  in_row,
  input  logic [47:0] in_word,

  input  logic        run_begin,
  input  logic        run_kind,
  input  logic [7:0]  run_thresh,

  // thresholded estimates to the tap store
  output logic        out_valid,
  output logic [7:0]  out_row,
  output logic [48:0] out_word
);

  logic signed [7:0]  high_i;
  logic signed [7:0]  high_q;
  logic [7:0]         low_i;
  logic [7:0]         low_q;

  logic               valid_a;
  logic [7:0]         row_a;
  logic [47:0]        word_a;
  logic signed [15:0] high_square_i;
  logic signed [15:0] high_square_q;
  logic signed [16:0] cross_i;
  logic signed [16:0] cross_q;
  logic [15:0]        low_square_i;
  logic [15:0]        low_square_q;

  logic               valid_b;
  logic [7:0]         row_b;
  logic [47:0]        word_b;
  logic [31:0]        square_i;
  logic [31:0]        square_q;

  logic               valid_c;
  logic [7:0]         row_c;
  logic [47:0]        word_c;
  logic [31:0]        power_c;

  logic               keep;
  logic [1:0][38:0]   power_total;
  logic [7:0]         count;
  logic               noise_load;
  logic [1:0]         noise_clk;
  logic [1:0][1:0][31:0] noise;

  logic [3:0]         step;
  logic               step_bit;
  logic               product_clk;
  logic [1:0][39:0]   product;

  logic [4:1]         stage_busy;
  logic               product_settle;
  logic               unit_clk;

  // unit gate, open while a dump, its pipeline tail, the noise update or the
  // threshold product can change a register
  sct_clock_gate u_unit_gate (
    .clk(clk),
    .enable(in_shift | in_valid | (|stage_busy) | run_begin | (step != 4'd0) | product_settle | noise_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // A hold-chain shift reaches the store word four cycles later, and the product's last
  // step reaches the keep bit one cycle later. The stages count as busy after a reset, since
  // a short one leaves the cleared row on its way through them.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_busy <= '1;
      product_settle <= 1'b0;
    end else begin
      stage_busy <= {stage_busy[3:1], in_shift | in_valid};
      product_settle <= run_begin | (step != 4'd0);
    end
  end

  // partial products of the two squares, 16-bit values from bits [23:8]
  assign high_i = in_word[23:16];
  assign low_i = in_word[15:8];
  assign high_q = in_word[47:40];
  assign low_q = in_word[39:32];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= in_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    row_a <= in_row;
    word_a <= in_word;
    high_square_i <= high_i * high_i;
    high_square_q <= high_q * high_q;
    cross_i <= high_i * $signed({1'b0, low_i});
    cross_q <= high_q * $signed({1'b0, low_q});
    low_square_i <= low_i * low_i;
    low_square_q <= low_q * low_q;
  end

  // the two squares, then their sum, which is never negative and fits 32 bits
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      valid_c <= 1'b0;
    end else begin
      valid_b <= valid_a;
      valid_c <= valid_b;
    end
  end

  always_ff @(posedge unit_clk) begin
    row_b <= row_a;
    word_b <= word_a;
    square_i <= (32'(high_square_i) << 16) + (32'(cross_i) << 9) + {16'd0, low_square_i};
    square_q <= (32'(high_square_q) << 16) + (32'(cross_q) << 9) + {16'd0, low_square_q};
    row_c <= row_b;
    word_c <= word_b;
    power_c <= square_i + square_q;
  end

  // threshold and store word
  assign keep = {4'd0, power_c} >= product[row_c[7]][39:4];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_c;
    end
  end

  always_ff @(posedge unit_clk) begin
    out_row <= row_c;
    out_word <= {keep, word_c};
  end

  // noise of the run, mean power of its 128 estimates per antenna
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_total <= '0;
      count <= 8'd0;
      noise_load <= 1'b0;
    end else begin
      noise_load <= valid_c & (count == 8'd255);
      if (run_begin | noise_load) begin
        power_total <= '0;
        count <= 8'd0;
      end else if (valid_c) begin
        power_total[row_c[7]] <= power_total[row_c[7]] + {7'd0, power_c};
        count <= count + 8'd1;
      end
    end
  end

  // the gates stay open in reset, so that a simulation whose reset shows no
  // falling edge still clears the noise
  for (genvar k = 0; k < 2; k++) begin : g_noise
    logic [1:0][31:0] kind_noise;

    sct_clock_gate u_noise_gate (
      .clk(unit_clk),
      .enable((noise_load & (run_kind == 1'(k))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(noise_clk[k])
    );

    always_ff @(posedge noise_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        kind_noise <= '0;
      end else begin
        kind_noise[0] <= power_total[0][38:7];
        kind_noise[1] <= power_total[1][38:7];
      end
    end

    assign noise[k] = kind_noise;
  end

  // noise times THRESH by shift and add, high bit first, in the first eight cycles of a run
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
    end else if (run_begin) begin
      step <= 4'd8;
    end else if (step != 4'd0) begin
      step <= step - 4'd1;
    end
  end

  assign step_bit = run_thresh[3'(step - 4'd1)];

  sct_clock_gate u_product_gate (
    .clk(unit_clk),
    .enable(run_begin | (step != 4'd0)),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int a = 0; a < 2; a++) begin
      if (run_begin) begin
        product[a] <= 40'd0;
      end else begin
        product[a] <= {product[a][38:0], 1'b0} + (step_bit ? {8'd0, noise[run_kind][a]} : 40'd0);
      end
    end
  end

endmodule
