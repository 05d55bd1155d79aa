module sct_part_ctrl
  import sct_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // chip broadcast, from the input registers
  input  logic                  chip_valid,
  input  logic                  chip_acc,
  input  logic                  chip_first,
  input  logic                  chip_last,
  input  logic [31:0]           chip_code,
  input  logic [4:0]            chip_pass,
  input  logic                  chip_kind,
  input  logic [7:0]            cfg_thresh,

  input  logic                  est_done,

  // run
  output logic                  run_begin,
  output logic                  run_kind,
  output logic [7:0]            run_thresh,

  // lanes, aligned with the delay line
  output logic                  lane_acc,
  output logic                  lane_first,
  output logic [31:0]           lane_code,
  output logic [LANES-1:0][2:0] lane_delay,
  output logic [LANES-1:0][3:0] lane_user,
  output logic [LANES-1:0]      lane_active,

  // hold chain and dump
  output logic                  hold_enable,
  output logic                  hold_load,
  output logic                  dump_valid,
  output logic [7:0]            dump_row,

  output logic                  sts_busy
);

  logic              run_active;
  logic              run_start;
  logic              run_end;

  logic [5:2]        pipe_valid;
  logic [6:2]        pipe_acc;
  logic [6:2]        pipe_first;
  logic [6:2]        pipe_last;
  logic [6:2][31:0]  pipe_code;
  logic [6:2][4:0]   pipe_pass;

  logic [LANES-1:0][9:0] lane_pair;

  logic              last_done;
  logic [9:0]        dump_base;
  logic              dump_ant;
  logic [6:0]        dump_pair;
  logic [4:0]        dump_lane;
  logic              dump_end;
  logic              dump_valid_next;
  logic              unit_clk;

  // unit gate, open from the first chip of a run until the dump and the busy flag are done
  sct_clock_gate u_unit_gate (
    .clk(clk),
    .enable(chip_valid | (|pipe_valid) | pipe_acc[6] | pipe_first[6] | pipe_last[6] | last_done | hold_enable | est_done | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // run framing
  assign run_start = chip_valid & ~run_active;
  assign run_end = chip_valid & chip_last & (chip_pass == 5'(PASSES - 1));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_begin <= 1'b0;
      run_kind <= 1'b0;
      run_thresh <= 8'd0;
      sts_busy <= 1'b0;
    end else begin
      run_active <= (run_active | run_start) & ~run_end;
      run_begin <= run_start;
      if (run_start) begin
        run_kind <= chip_kind;
        run_thresh <= cfg_thresh;
      end
      sts_busy <= (sts_busy | run_start) & ~est_done;
    end
  end

  // codes and flags delayed to meet the ring read data
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_acc <= '0;
      pipe_first <= '0;
      pipe_last <= '0;
    end else begin
      pipe_valid <= {pipe_valid[4:2], chip_valid};
      pipe_acc <= {pipe_acc[5:2], chip_valid & chip_acc};
      pipe_first <= {pipe_first[5:2], chip_valid & chip_first};
      pipe_last <= {pipe_last[5:2], chip_valid & chip_last};
    end
  end

  always_ff @(posedge unit_clk) begin
    pipe_code <= {pipe_code[5:2], chip_code};
    pipe_pass <= {pipe_pass[5:2], chip_pass};
  end

  assign lane_acc = pipe_acc[6];
  assign lane_first = pipe_first[6];
  assign lane_code = pipe_code[6];

  // pair of each lane, one cycle ahead of its operand select
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_pair[l] = 10'(pipe_pass[5]) * 10'(LANES) + 10'(l);
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_delay <= '0;
      lane_user <= '0;
      lane_active <= '0;
    end else if (pipe_valid[5]) begin
      for (int l = 0; l < LANES; l++) begin
        lane_delay[l] <= ~lane_pair[l][2:0];
        lane_user[l] <= lane_pair[l][6:3];
        lane_active[l] <= lane_pair[l] < 10'(PAIRS);
      end
    end
  end

  // hold load two cycles after the last accumulate, then one estimate a cycle
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_done <= 1'b0;
      hold_load <= 1'b0;
    end else begin
      last_done <= pipe_last[6];
      hold_load <= last_done;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pipe_last[6]) begin
      dump_base <= 10'(pipe_pass[6]) * 10'(LANES);
    end
  end

  assign dump_end = dump_ant & ((dump_lane == 5'(LANES - 1)) | (dump_pair == 7'(PAIRS - 1)));

  always_comb begin
    if (hold_load) begin
      dump_valid_next = dump_base < 10'(PAIRS);
    end else begin
      dump_valid_next = dump_valid & ~dump_end;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_ant <= 1'b0;
      dump_pair <= 7'd0;
      dump_lane <= 5'd0;
      hold_enable <= 1'b0;
    end else begin
      dump_valid <= dump_valid_next;
      hold_enable <= last_done | dump_valid_next;
      if (hold_load) begin
        dump_ant <= 1'b0;
        dump_pair <= dump_base[6:0];
        dump_lane <= 5'd0;
      end else if (dump_valid) begin
        dump_ant <= ~dump_ant;
        if (dump_ant) begin
          dump_pair <= dump_pair + 7'd1;
          dump_lane <= dump_lane + 5'd1;
        end
      end
    end
  end

  assign dump_row = {dump_ant, dump_pair};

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

  // a pass is far longer than the dump of the previous one
  assert property (@(posedge clk) disable iff (!checks_on) !(hold_load && dump_valid));
`endif

endmodule
