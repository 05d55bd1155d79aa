module sct_tap_store
  import sct_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        run_begin,

  // thresholded estimates
  input  logic        store_valid,
  input  logic [7:0]  store_row,
  input  logic [48:0] store_word,

  // memory wrapper
  output logic        mem_req,
  output logic        mem_req_next,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic [48:0] mem_wdata,
  input  logic [48:0] mem_rdata,

  // estimate stream
  input  logic        est_ready,
  output logic        est_valid,
  output logic        est_last,
  output logic [47:0] est_data,
  output logic        est_done
);

  // output queue, deep enough to cover the read latency
  localparam int DEPTH = 4;

  logic [7:0]  stored_pairs;
  logic [8:0]  read_index;
  logic [2:0]  credits;
  logic        read_go;
  logic        pop;
  logic        pop_done;

  logic [3:1]  read_stage;
  logic [3:1]  last_stage;
  logic        push;
  logic [48:0] push_word;

  logic [DEPTH-1:0]       slot_valid;
  logic [DEPTH-1:0][48:0] slot_word;
  logic [DEPTH:0]         below_valid;
  logic [DEPTH:0]         above_valid;
  logic [DEPTH:0][48:0]   above_word;
  logic [DEPTH-1:0]       stay_valid;
  logic [DEPTH-1:0][48:0] stay_word;
  logic [DEPTH-1:0]       move_valid;
  logic [DEPTH-1:0][48:0] move_word;

  logic                   unit_clk;

  // unit gate, open while a write, a read or the output queue is under way,
  // so that a stalled est_ready keeps it open until the queue drains
  sct_clock_gate u_unit_gate (
    .clk(clk),
    .enable(run_begin | store_valid | read_go | mem_req | (|read_stage) | (|slot_valid) | pop_done | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // reads wait for both antennas of a pair and for queue space, and writes go first
  assign read_go = ~store_valid
                 & ~read_index[8]
                 & ({1'b0, read_index[7:1]} < stored_pairs)
                 & (credits < 3'(DEPTH));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_pairs <= 8'd0;
      read_index <= 9'd0;
      credits <= 3'd0;
      pop_done <= 1'b0;
    end else begin
      pop_done <= pop;
      credits <= credits + {2'd0, read_go} - {2'd0, pop_done};
      if (run_begin) begin
        stored_pairs <= 8'd0;
        read_index <= 9'd0;
      end else begin
        if (store_valid & store_row[7]) begin
          stored_pairs <= stored_pairs + 8'd1;
        end
        if (read_go) begin
          read_index <= read_index + 9'd1;
        end
      end
    end
  end

  // memory requests
  assign mem_req_next = store_valid | read_go;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req <= 1'b0;
      mem_write <= 1'b0;
    end else begin
      mem_req <= store_valid | read_go;
      mem_write <= store_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    mem_addr <= store_valid ? store_row : {read_index[0], read_index[7:1]};
    mem_wdata <= store_word;
  end

  // read data reaches the queue three cycles after the decision
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      last_stage <= '0;
    end else begin
      read_stage <= {read_stage[2:1], read_go};
      last_stage <= {last_stage[2:1], read_go & (read_index == 9'd255)};
    end
  end

  assign push = read_stage[3];
  assign push_word = {last_stage[3], mem_rdata[48] ? mem_rdata[47:0] : 48'd0};

  // empty queue slots hold zero, so est_data is zero while est_valid is low
  // both next states come from registers, and est_ready only picks one
  assign below_valid = {slot_valid, 1'b1};
  assign above_valid = {1'b0, slot_valid};
  assign above_word = {49'd0, slot_word};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push & ~slot_valid[i] & below_valid[i]) begin
        stay_valid[i] = 1'b1;
        stay_word[i] = push_word;
      end else begin
        stay_valid[i] = slot_valid[i];
        stay_word[i] = slot_word[i];
      end
      if (push & ~above_valid[i + 1] & slot_valid[i]) begin
        move_valid[i] = 1'b1;
        move_word[i] = push_word;
      end else begin
        move_valid[i] = above_valid[i + 1];
        move_word[i] = above_word[i + 1];
      end
    end
  end

  assign pop = slot_valid[0] & est_ready;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_word <= '0;
    end else begin
      slot_valid <= pop ? move_valid : stay_valid;
      slot_word <= pop ? move_word : stay_word;
    end
  end

  assign est_valid = slot_valid[0];
  assign est_last = slot_word[0][48];
  assign est_data = slot_word[0][47:0];
  assign est_done = pop & est_last;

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

  assert property (@(posedge clk) disable iff (!checks_on) !(push && slot_valid[DEPTH - 1] && !pop));
`endif

endmodule
