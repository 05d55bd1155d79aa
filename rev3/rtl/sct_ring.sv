module sct_ring (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // chips from the sample link
  input  logic             smp_valid,
  input  logic             smp_slot,
  input  logic [47:0]      smp_data,

  // lane read stream
  input  logic             read_valid,
  input  logic [10:0]      read_addr,

  // bank wrappers
  output logic [2:0]       bank_req,
  output logic [2:0]       bank_req_next,
  output logic [2:0]       bank_write,
  output logic [2:0][8:0]  bank_addr,
  output logic [47:0]      bank_wdata,
  input  logic [2:0][47:0] bank_rdata,

  // read word, five cycles after read_valid
  output logic             word_valid,
  output logic [47:0]      word,

  output logic             overrun
);

  logic        joined;
  logic        incoming;
  logic [1:0]  write_bank;
  logic [8:0]  write_row;

  logic        buffer_full;
  logic [1:0]  buffer_bank;
  logic [8:0]  buffer_row;
  logic [47:0] buffer_data;
  logic        buffer_clk;

  logic [1:0]  read_bank;
  logic [8:0]  read_row;
  logic [2:0]  read_on;
  logic [2:0]  write_on;
  logic        blocked;
  logic        drain;
  logic        waiting;
  logic        hit;
  logic        wdata_clk;

  logic [4:2]       pipe_valid;
  logic [4:2]       pipe_hit;
  logic [4:2][1:0]  pipe_bank;
  logic [4:2][47:0] bypass;
  logic [4:2]       bypass_clk;
  logic [47:0]      bank_word;
  logic             unit_clk;

  // unit gate, open while a chip arrives or waits in the buffer, while a read
  // or a bank request is under way, and until the read word is out
  sct_clock_gate u_unit_gate (
    .clk(clk),
    .enable(smp_valid | buffer_full | read_valid | (|bank_req) | (|pipe_valid) | word_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // chip intake and ring index
  assign incoming = smp_valid & (joined | smp_slot);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      joined <= 1'b0;
      write_bank <= 2'd0;
      write_row <= 9'd0;
    end else if (incoming) begin
      joined <= 1'b1;
      if (write_bank == 2'd2) begin
        write_bank <= 2'd0;
        write_row <= write_row + 9'd1;
      end else begin
        write_bank <= write_bank + 2'd1;
      end
    end
  end

  // bank arbitration, reads first
  assign read_bank = read_addr[10:9];
  assign read_row = read_addr[8:0];
  assign blocked = read_valid & (read_bank == buffer_bank);
  assign drain = buffer_full & ~blocked;
  assign waiting = buffer_full & ~drain;
  assign hit = read_valid & buffer_full & (read_addr == {buffer_bank, buffer_row});

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      read_on[b] = read_valid & (read_bank == 2'(b));
      write_on[b] = drain & (buffer_bank == 2'(b));
    end
  end

  // write buffer
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
      overrun <= 1'b0;
    end else begin
      buffer_full <= incoming | waiting;
      overrun <= incoming & waiting;
    end
  end

  sct_clock_gate u_buffer_gate (
    .clk(unit_clk),
    .enable(incoming),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_bank <= write_bank;
    buffer_row <= write_row;
    buffer_data <= smp_data;
  end

  // bank requests
  assign bank_req_next = read_on | write_on;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_req <= 3'b000;
      bank_write <= 3'b000;
    end else begin
      bank_req <= read_on | write_on;
      bank_write <= write_on;
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int b = 0; b < 3; b++) begin
      bank_addr[b] <= read_on[b] ? read_row : buffer_row;
    end
  end

  sct_clock_gate u_wdata_gate (
    .clk(unit_clk),
    .enable(drain),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    bank_wdata <= buffer_data;
  end

  // read pipeline to the wrapper outputs
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_hit <= '0;
    end else begin
      pipe_valid <= {pipe_valid[3:2], read_valid};
      pipe_hit <= {pipe_hit[3:2], hit};
    end
  end

  always_ff @(posedge unit_clk) begin
    pipe_bank <= {pipe_bank[3:2], read_bank};
  end

  // a read of the buffered chip takes the buffer's copy along
  sct_clock_gate u_bypass2_gate (
    .clk(unit_clk),
    .enable(hit),
    .test_enable(scan_en),
    .gated_clk(bypass_clk[2])
  );

  sct_clock_gate u_bypass3_gate (
    .clk(unit_clk),
    .enable(pipe_hit[2]),
    .test_enable(scan_en),
    .gated_clk(bypass_clk[3])
  );

  sct_clock_gate u_bypass4_gate (
    .clk(unit_clk),
    .enable(pipe_hit[3]),
    .test_enable(scan_en),
    .gated_clk(bypass_clk[4])
  );

  always_ff @(posedge bypass_clk[2]) begin
    bypass[2] <= buffer_data;
  end

  always_ff @(posedge bypass_clk[3]) begin
    bypass[3] <= bypass[2];
  end

  always_ff @(posedge bypass_clk[4]) begin
    bypass[4] <= bypass[3];
  end

  // read word
  always_comb begin
    case (pipe_bank[4])
      2'd0:    bank_word = bank_rdata[0];
      2'd1:    bank_word = bank_rdata[1];
      default: bank_word = bank_rdata[2];
    endcase
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pipe_valid[4];
    end
  end

  always_ff @(posedge unit_clk) begin
    word <= pipe_hit[4] ? bypass[4] : bank_word;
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

  // bank access checks
  for (genvar b = 0; b < 3; b++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (!checks_on) !(read_on[b] && write_on[b]));
  end

  assert property (@(posedge clk) disable iff (!checks_on) !(waiting && $past(waiting) && $past(waiting, 2)));
`endif

endmodule
