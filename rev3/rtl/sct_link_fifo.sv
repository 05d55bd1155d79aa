module sct_link_fifo (
  input  logic         link_clk,
  input  logic         link_rst_n_raw,
  input  logic         core_clk,
  input  logic         core_rst_n_raw,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         smp_valid,
  input  logic [191:0] smp_data,

  output logic         out_valid,
  output logic         out_slot,
  output logic [191:0] out_data,
  output logic         overflow_event,
  output logic         link_ok
);

  localparam int DEPTH = 8;
  localparam int WORD = 193;

  // resets of both domains, seen from each side
  logic link_rst_n;
  logic link_clear_n;
  logic core_clear_n;

  sct_reset_sync u_link_rst (
    .clk      (link_clk),
    .rst_n_in (link_rst_n_raw),
    .test_mode(test_mode),
    .rst_n_out(link_rst_n)
  );

  // either pin clears the pointers, through one synchroniser so that the two releases cannot meet in a gate
  sct_reset_sync u_link_clear (
    .clk      (link_clk),
    .rst_n_in (link_rst_n_raw & core_rst_n_raw),
    .test_mode(test_mode),
    .rst_n_out(link_clear_n)
  );

  sct_reset_sync u_core_link_rst (
    .clk      (core_clk),
    .rst_n_in (link_rst_n_raw),
    .test_mode(test_mode),
    .rst_n_out(link_ok)
  );

  assign core_clear_n = core_rst_n & link_ok;

  // input delay
  // The link cannot be stalled, so the chip waits here while the link reset is released.
  logic         in_valid [3];
  logic [191:0] in_data [3];
  logic         in_load;
  logic         in_clk;

  always_ff @(posedge link_clk) begin
    in_valid[0] <= smp_valid;
    in_valid[1] <= in_valid[0];
    in_valid[2] <= in_valid[1];
  end

  // Each stage loads its data only behind a valid, so the link's data between chips
  // does not toggle the stages. A stage's data is read only while its valid is set.
  // The three stages share one gate and one process, so that the array stays registers.
  assign in_load = smp_valid | in_valid[0] | in_valid[1];

  sct_clock_gate u_in_gate (
    .clk        (link_clk),
    .enable     (in_load),
    .test_enable(scan_en),
    .gated_clk  (in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (smp_valid) begin
      in_data[0] <= smp_data;
    end
    if (in_valid[0]) begin
      in_data[1] <= in_data[0];
    end
    if (in_valid[1]) begin
      in_data[2] <= in_data[1];
    end
  end

  // chip numbering
  // Only the link's own reset restarts the count, because chip 0 follows that reset alone.
  logic [9:0] chip_count;
  logic       slot_start;

  assign slot_start = chip_count == 10'd0;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      chip_count <= '0;
    end else if (in_valid[2]) begin
      if (chip_count == 10'(sct_pkg::SLOT_CHIPS - 1)) begin
        chip_count <= '0;
      end else begin
        chip_count <= chip_count + 10'd1;
      end
    end
  end

  // write side
  logic [3:0] write_bin;
  logic [3:0] write_gray;
  logic [3:0] write_bin_next;
  logic [3:0] read_gray;
  logic [3:0] read_gray_sync;
  logic       full;
  logic       write;
  logic       overflow_toggle;

  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write = in_valid[2] & ~full;
  assign write_bin_next = write_bin + 4'(write);

  sct_sync #(.WIDTH(4)) u_read_sync (
    .clk  (link_clk),
    .rst_n(link_clear_n),
    .d    (read_gray),
    .q    (read_gray_sync)
  );

  always_ff @(posedge link_clk or negedge link_clear_n) begin
    if (!link_clear_n) begin
      write_bin <= '0;
      write_gray <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
      if (in_valid[2] && full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // storage words
  logic [WORD-1:0] words [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic            word_clk;
    logic [WORD-1:0] word;

    sct_clock_gate u_gate (
      .clk        (link_clk),
      .enable     (write && write_bin[2:0] == 3'(i)),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {slot_start, in_data[2]};
    end

    assign words[i] = word;
  end

  // read side
  logic [3:0] read_bin;
  logic [3:0] read_bin_next;
  logic [3:0] write_gray_sync;
  logic       read;

  sct_sync #(.WIDTH(4)) u_write_sync (
    .clk  (core_clk),
    .rst_n(core_clear_n),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  assign read = read_gray != write_gray_sync;
  assign read_bin_next = read_bin + 4'(read);

  always_ff @(posedge core_clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      read_bin <= '0;
      read_gray <= '0;
      out_valid <= 1'b0;
      out_slot <= 1'b0;
    end else begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      out_valid <= read;
      out_slot <= read & words[read_bin[2:0]][WORD-1];
    end
  end

  // output word
  logic out_clk;

  sct_clock_gate u_out_gate (
    .clk        (core_clk),
    .enable     (read),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= words[read_bin[2:0]][191:0];
  end

  // overflow pulse
  logic overflow_sync;
  logic overflow_seen;

  sct_sync u_overflow_sync (
    .clk  (core_clk),
    .rst_n(core_clear_n),
    .d    (overflow_toggle),
    .q    (overflow_sync)
  );

  always_ff @(posedge core_clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
    end
  end

  assign overflow_event = overflow_sync ^ overflow_seen;

endmodule
