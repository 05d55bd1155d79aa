module sct_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // delay line of this antenna, newest at 0
  input  logic [7:0][23:0] samples,
  input  logic [31:0]      code,

  // static per pass
  input  logic [2:0]       delay,
  input  logic [3:0]       user,
  input  logic             active,

  input  logic             acc,
  input  logic             first,

  // hold chain
  input  logic             hold_enable,
  input  logic             hold_load,
  input  logic [47:0]      shift_in,
  output logic [47:0]      hold
);

  logic [23:0] sample;
  logic [11:0] operand_i;
  logic [11:0] operand_q;
  logic [1:0]  operand_code;
  logic        operand_acc;
  logic        operand_first;

  logic        swap;
  logic        negate_i;
  logic        negate_q;
  logic [11:0] term_i;
  logic [11:0] term_q;
  logic [23:0] base_i;
  logic [23:0] base_q;
  logic [23:0] sum_i;
  logic [23:0] sum_q;
  logic [23:0] acc_i;
  logic [23:0] acc_q;
  logic        acc_clk;
  logic        hold_clk;

  // operand select
  assign sample = samples[delay];

  always_ff @(posedge clk) begin
    operand_i <= sample[11:0];
    operand_q <= sample[23:12];
    operand_code <= code[2*user +: 2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_acc <= 1'b0;
      operand_first <= 1'b0;
    end else begin
      operand_acc <= acc & active;
      operand_first <= first;
    end
  end

  // multiply by the conjugate chip, swapping on odd exponents
  assign swap = operand_code[0];
  assign negate_i = operand_code[1];
  assign negate_q = operand_code[1] ^ operand_code[0];
  assign term_i = swap ? operand_q : operand_i;
  assign term_q = swap ? operand_i : operand_q;
  assign base_i = operand_first ? 24'd0 : acc_i;
  assign base_q = operand_first ? 24'd0 : acc_q;

  // the negate bit rides in as the carry into a spare low bit, keeping a two-input sum
  assign sum_i = 24'(({base_i, 1'b1} + {({{12{term_i[11]}}, term_i} ^ {24{negate_i}}), negate_i}) >> 1);
  assign sum_q = 24'(({base_q, 1'b1} + {({{12{term_q[11]}}, term_q} ^ {24{negate_q}}), negate_q}) >> 1);

  // accumulate
  sct_clock_gate u_acc_gate (
    .clk(clk),
    .enable(operand_acc),
    .test_enable(scan_en),
    .gated_clk(acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_i <= sum_i;
    acc_q <= sum_q;
  end

  // hold register
  sct_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_enable),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= hold_load ? {acc_q, acc_i} : shift_in;
  end

endmodule
