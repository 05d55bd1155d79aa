#!/usr/bin/env python3
import argparse
import math
import os
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_MODELS = KIT / "sg13g2_sram/verilog"
SRAMS = {
    "sct_partition": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
    "sct_top": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
                "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
}
CORE_PERIOD = 7.8125
LINK_PERIOD = 32.552
FABRIC_PERIOD = 10.0
RUN_CYCLES = 4000

# minimum reset lengths
CORE_RESET = 16 * LINK_PERIOD
FABRIC_RESET = 16 * FABRIC_PERIOD

TOP_PORTS = """
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic smp_valid = '0;
  logic [191:0] smp_data = '0;
  logic dec_valid = '0;
  logic dec_last = '0;
  logic [63:0] dec_data = '0;
  logic dec_ready;
  logic tap_valid;
  logic tap_last;
  logic [127:0] tap_data;
  logic tap_ready = '0;
  logic ahb_hsel = '0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = '0;
  logic [2:0] ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;
  logic scan_en = '0;
  logic test_mode = '0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
"""

TOP_SEQUENCE = f"""
  always #{CORE_PERIOD / 2:.4f} core_clk = ~core_clk;
  always #{LINK_PERIOD / 2:.4f} link_clk = ~link_clk;
  always #{FABRIC_PERIOD / 2:.4f} hclk = ~hclk;

  // every reset is asserted from time 0 and released at its minimum length
  initial begin
    fork
      #{FABRIC_RESET:.3f} hresetn = 1'b1;
      #{CORE_RESET:.3f} begin
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
      end
    join
  end

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      check("dec_ready", ^dec_ready);
      check("tap_valid", ^tap_valid);
      check("tap_last", ^tap_last);
      if (tap_valid !== 1'b1) begin
        check("tap_data", ^tap_data);
      end
    end
  end

  // no transfer is ever started, so the bus stays idle
  always @(negedge hclk) begin
    if (hresetn) begin
      check("ahb_hreadyout", ^ahb_hreadyout);
      check("ahb_hresp", ^ahb_hresp);
      check("ahb_irq", ^ahb_irq);
      check("ahb_hrdata", ^ahb_hrdata);
    end
  end
"""

PART_PORTS = """
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_valid = '0;
  logic smp_slot = '0;
  logic [47:0] smp_data = '0;
  logic chip_valid = '0;
  logic [10:0] chip_addr = '0;
  logic [31:0] chip_code = '0;
  logic chip_acc = '0;
  logic chip_first = '0;
  logic chip_last = '0;
  logic [4:0] chip_pass = '0;
  logic chip_kind = '0;
  logic [7:0] cfg_thresh = '0;
  logic est_valid;
  logic est_last;
  logic [47:0] est_data;
  logic est_ready = '0;
  logic sts_busy;
  logic sts_overrun;
  logic scan_en = '0;
  logic test_mode = '0;
  logic [2:0] scan_in = '0;
  logic [2:0] scan_out;
"""

# the partition's reset is a timed input, already synchronised by the top
PART_SEQUENCE = f"""
  always #{CORE_PERIOD / 2:.4f} core_clk = ~core_clk;

  initial begin
    repeat ({math.ceil(CORE_RESET / CORE_PERIOD)}) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
  end

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      check("est_valid", ^est_valid);
      check("est_last", ^est_last);
      check("sts_busy", ^sts_busy);
      check("sts_overrun", ^sts_overrun);
      if (est_valid !== 1'b1) begin
        check("est_data", ^est_data);
      end
    end
  end
"""


# ID and CTRL read once each after every reset has ended, for a revision
# whose identifier is given
READ_SEQUENCE = """
  task automatic read_word(input logic [11:0] address, input logic [31:0] expected, input string name);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = address;
    ahb_hready = 1'b1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== expected) begin
      $error("reset: %s reads %h (ready %b, response %b), expected %h", name, ahb_hrdata, ahb_hreadyout,
             ahb_hresp, expected);
    end else begin
      $display("reset: %s reads %h", name, ahb_hrdata);
    end
  endtask

  initial begin
    #(CORE_RESET_NS + 20 * FABRIC_PERIOD_NS);
    read_word(12'h000, EXPECTED_ID, "ID");
    read_word(12'h004, 32'h0, "CTRL");
  end
"""


def bench(top, expected_id=None):
    ports, sequence = (TOP_PORTS, TOP_SEQUENCE) if top == "sct_top" else (PART_PORTS, PART_SEQUENCE)
    if expected_id is not None:
        sequence += (READ_SEQUENCE.replace("CORE_RESET_NS", f"{CORE_RESET:.3f}")
                     .replace("FABRIC_PERIOD_NS", f"{FABRIC_PERIOD:.3f}")
                     .replace("EXPECTED_ID", f"32'h{expected_id:08x}"))
    run_time = CORE_RESET + RUN_CYCLES * CORE_PERIOD
    return f"""`timescale 1ns/1ps
module reset_bench;
{ports}
  int unknown = 0;
  string reported [string];

  {top} dut (.*);

  function automatic void check(string name, logic parity);
    if (parity === 1'bx) begin
      unknown++;
      if (!reported.exists(name)) begin
        reported[name] = name;
        $display("unknown %s at %0.1f ns", name, $realtime);
      end
    end
  endfunction
{sequence}
  initial begin
    #{run_time:.3f};
    if (unknown > 0) begin
      $error("reset: %0d samples of control outputs unknown", unknown);
    end else begin
      $display("reset: every control output known for %0d core cycles after reset", {RUN_CYCLES});
    end
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, choices=sorted(SRAMS))
    sources = parser.add_mutually_exclusive_group(required=True)
    sources.add_argument("--rtl", help="folder of the RTL")
    sources.add_argument("--netlist", nargs="+", help="the level's netlist, then its blocks' netlists")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command that runs a file list with a top module")
    parser.add_argument("--expect-id", type=lambda text: int(text, 0),
                        help="the revision's ID, read with CTRL once the resets have ended (top only)")
    args = parser.parse_args()
    if args.expect_id is not None and args.top != "sct_top":
        parser.error("--expect-id needs the top")

    folder = Path(args.work)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "reset_bench.sv").write_text(bench(args.top, args.expect_id))

    files = ["+define+FUNCTIONAL"]
    files += [str(SRAM_MODELS / f"{macro}.v") for macro in SRAMS[args.top]]
    files.append(str(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    files += [f"-v {model}" for model in CELL_MODELS]
    if args.rtl:
        rtl = Path(args.rtl).resolve()
        files.append(str(rtl / "sct_pkg.sv"))
        files += [str(path) for path in sorted(rtl.glob("*.sv")) if path.name != "sct_pkg.sv"]
    else:
        for path in args.netlist:
            if not Path(path).exists():
                print(f"netlist {path} missing")
                return 1
        files += [str(Path(path).resolve()) for path in args.netlist]
    files.append("reset_bench.sv")
    (folder / "files.f").write_text("\n".join(files) + "\n")

    kind = "rtl" if args.rtl else "netlist"
    log = folder / "sim.log"
    with open(log, "w") as out:
        run = subprocess.run(args.simulate.split() + [kind, "files.f", "reset_bench"],
                             cwd=folder, stdout=out, stderr=subprocess.STDOUT)
    text = log.read_text()
    lines = [line for line in text.splitlines() if line.startswith("unknown ") or "reset: " in line]
    for line in lines:
        print(line)
    passed = run.returncode == 0 and "reset: every control output known" in text
    if args.expect_id is not None:
        passed &= "reset: ID reads" in text and "reset: CTRL reads" in text
    if run.returncode != 0 and not lines:
        print(f"simulation failed (exit {run.returncode}), see {log}")
    print(f"reset of {args.top} ({kind}): {'pass' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
