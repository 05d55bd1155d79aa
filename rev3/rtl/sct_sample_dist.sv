module sct_sample_dist (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // chips from the link FIFO
  input  logic                 in_valid,
  input  logic                 in_slot,
  input  logic [191:0]         in_data,

  // join control
  input  logic                 cfg_run,
  input  logic                 cfg_synced,
  input  logic                 sweep_done,
  input  logic                 link_ok,
  output logic                 joined,
  output logic                 chip_seen,
  output logic                 chip_seen_slot,

  // chip broadcast from the code generator
  input  logic                 chip_valid,
  input  logic [10:0]          chip_addr,
  input  logic [31:0]          chip_code,
  input  logic                 chip_acc,
  input  logic                 chip_first,
  input  logic                 chip_last,
  input  logic [4:0]           chip_pass,
  input  logic                 chip_kind,
  input  logic [7:0]           cfg_thresh,

  // per partition
  output logic [3:0]           part_smp_valid,
  output logic [3:0]           part_smp_slot,
  output logic [3:0][47:0]     part_smp_data,
  output logic [3:0]           part_chip_valid,
  output logic [3:0][10:0]     part_chip_addr,
  output logic [3:0][31:0]     part_chip_code,
  output logic [3:0]           part_chip_acc,
  output logic [3:0]           part_chip_first,
  output logic [3:0]           part_chip_last,
  output logic [3:0][4:0]      part_chip_pass,
  output logic [3:0]           part_chip_kind,
  output logic [3:0][7:0]      part_cfg_thresh
);

  logic         unit_clk;
  logic         join_ok;
  logic         forward;
  logic         smp_valid_mid;
  logic         smp_slot_mid;
  logic [191:0] smp_data_mid;
  logic         smp_clk_mid;
  logic [3:0]   smp_clk_part;

  logic         chip_valid_mid;
  logic [10:0]  chip_addr_mid;
  logic [31:0]  chip_code_mid;
  logic         chip_acc_mid;
  logic         chip_first_mid;
  logic         chip_last_mid;
  logic [4:0]   chip_pass_mid;
  logic         chip_kind_mid;
  logic [7:0]   cfg_thresh_mid;
  logic         chip_clk_mid;
  logic [3:0]   chip_clk_part;

  // join at a slot start, leave at once
  assign join_ok = cfg_run & cfg_synced & sweep_done & link_ok;
  assign forward = in_valid & join_ok & (joined | in_slot);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      joined <= 1'b0;
    end else if (!join_ok) begin
      joined <= 1'b0;
    end else if (in_valid & in_slot) begin
      joined <= 1'b1;
    end
  end

  // central sample stage
  sct_clock_gate u_smp_gate_mid (
    .clk(unit_clk),
    .enable(forward),
    .test_enable(scan_en),
    .gated_clk(smp_clk_mid)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_mid <= 1'b0;
      smp_slot_mid <= 1'b0;
    end else begin
      smp_valid_mid <= forward;
      smp_slot_mid <= forward & in_slot;
    end
  end

  always_ff @(posedge smp_clk_mid) begin
    smp_data_mid <= in_data;
  end

  assign chip_seen = smp_valid_mid;
  assign chip_seen_slot = smp_slot_mid;

  // central broadcast stage
  sct_clock_gate u_chip_gate_mid (
    .clk(unit_clk),
    .enable(chip_valid),
    .test_enable(scan_en),
    .gated_clk(chip_clk_mid)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid_mid <= 1'b0;
      chip_acc_mid <= 1'b0;
      chip_first_mid <= 1'b0;
      chip_last_mid <= 1'b0;
      cfg_thresh_mid <= '0;
    end else begin
      chip_valid_mid <= chip_valid;
      chip_acc_mid <= chip_acc;
      chip_first_mid <= chip_first;
      chip_last_mid <= chip_last;
      cfg_thresh_mid <= cfg_thresh;
    end
  end

  always_ff @(posedge chip_clk_mid or negedge rst_n) begin
    if (!rst_n) begin
      chip_pass_mid <= '0;
      chip_kind_mid <= 1'b0;
    end else begin
      chip_pass_mid <= chip_pass;
      chip_kind_mid <= chip_kind;
    end
  end

  always_ff @(posedge chip_clk_mid) begin
    chip_addr_mid <= chip_addr;
    chip_code_mid <= chip_code;
  end

  // per-partition stage, placed near each partition's pins
  for (genvar n = 0; n < 4; n++) begin : g_part
    logic [47:0] smp_data;
    logic [10:0] chip_addr_part;
    logic [31:0] chip_code_part;
    logic [4:0]  chip_pass_part;
    logic        chip_kind_part;

    sct_clock_gate u_smp_gate (
      .clk(unit_clk),
      .enable(smp_valid_mid),
      .test_enable(scan_en),
      .gated_clk(smp_clk_part[n])
    );

    sct_clock_gate u_chip_gate (
      .clk(unit_clk),
      .enable(chip_valid_mid),
      .test_enable(scan_en),
      .gated_clk(chip_clk_part[n])
    );

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        part_smp_valid[n] <= 1'b0;
        part_smp_slot[n] <= 1'b0;
        part_chip_valid[n] <= 1'b0;
        part_chip_acc[n] <= 1'b0;
        part_chip_first[n] <= 1'b0;
        part_chip_last[n] <= 1'b0;
        part_cfg_thresh[n] <= '0;
      end else begin
        part_smp_valid[n] <= smp_valid_mid;
        part_smp_slot[n] <= smp_slot_mid;
        part_chip_valid[n] <= chip_valid_mid;
        part_chip_acc[n] <= chip_acc_mid;
        part_chip_first[n] <= chip_first_mid;
        part_chip_last[n] <= chip_last_mid;
        part_cfg_thresh[n] <= cfg_thresh_mid;
      end
    end

    always_ff @(posedge smp_clk_part[n]) begin
      smp_data <= smp_data_mid[48*n +: 48];
    end

    always_ff @(posedge chip_clk_part[n] or negedge rst_n) begin
      if (!rst_n) begin
        chip_pass_part <= '0;
        chip_kind_part <= 1'b0;
      end else begin
        chip_pass_part <= chip_pass_mid;
        chip_kind_part <= chip_kind_mid;
      end
    end

    always_ff @(posedge chip_clk_part[n]) begin
      chip_addr_part <= chip_addr_mid;
      chip_code_part <= chip_code_mid;
    end

    assign part_smp_data[n] = smp_data;
    assign part_chip_addr[n] = chip_addr_part;
    assign part_chip_code[n] = chip_code_part;
    assign part_chip_pass[n] = chip_pass_part;
    assign part_chip_kind[n] = chip_kind_part;
  end

  // unit clock gate
  logic       unit_busy;
  logic [1:0] settle_count;
  logic       unit_enable;

  assign unit_busy = in_valid | chip_valid | (joined & ~join_ok) | (cfg_thresh != cfg_thresh_mid);

  // The gate stays open for three cycles after the last input, so that the central and
  // per-partition stages take its end and the threshold's copies follow it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '1;
    end else if (unit_busy) begin
      settle_count <= '1;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 2'd1;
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

  // forwarded chips begin at a slot start
  always @(posedge clk) begin
    if (checks_on) begin
      if (smp_valid_mid & ~smp_slot_mid) begin
        a_forward_joined: assert (joined);
      end
    end
  end
`endif

endmodule
