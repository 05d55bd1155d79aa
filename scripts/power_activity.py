#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_LIBERTY = PLATFORM / "lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = PLATFORM / "verilog"
SRAM_CORE = KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# The Liberty gives the clock gate as a state table, which synthesis's reader
# leaves out, so its model is written here: a latch open while the clock is
# low, then an AND.
CLOCK_GATE = """module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enabled;
  always_latch if (!CLK) enabled = GATE | SCE;
  assign GCLK = CLK & enabled;
endmodule
"""

WORD = 64

# Each word of nets is counted once time has moved on, so that the steps of
# one instant make no transition, as in a run without cell delays.
COUNTER = r"""#include <cstdint>
#include <cstdio>
#include <vector>
#include "verilated.h"

namespace {
struct Word {
  uint64_t value = 0, stable = 0, changed_at = 0;
  bool seen = false;
  uint64_t toggles[64] = {}, high[64] = {}, since[64] = {};
};
std::vector<Word> words;

void settle(Word& word) {
  for (uint64_t flipped = word.stable ^ word.value; flipped; flipped &= flipped - 1) {
    int bit = __builtin_ctzll(flipped);
    word.toggles[bit]++;
    if (word.stable >> bit & 1) word.high[bit] += word.changed_at - word.since[bit];
    word.since[bit] = word.changed_at;
  }
  word.stable = word.value;
}
}  // namespace

extern "C" void power_sample(int index, unsigned long long value) {
  if (words.size() <= static_cast<size_t>(index)) words.resize(index + 1);
  Word& word = words[index];
  uint64_t now = VL_TIME_Q();
  if (!word.seen) {
    word.seen = true;
    word.value = word.stable = value;
    return;
  }
  if (now != word.changed_at) settle(word);
  word.value = value;
  word.changed_at = now;
}

extern "C" void power_write(const char* path) {
  uint64_t now = VL_TIME_Q();
  FILE* file = fopen(path, "w");
  if (!file) return;
  fprintf(file, "%llu\n", static_cast<unsigned long long>(now));
  for (Word& word : words) {
    settle(word);
    for (int bit = 0; bit < 64; bit++) {
      uint64_t high = word.high[bit] + ((word.stable >> bit & 1) ? now - word.since[bit] : 0);
      fprintf(file, "%llu %llu\n", static_cast<unsigned long long>(word.toggles[bit]),
              static_cast<unsigned long long>(high));
    }
  }
  fclose(file);
}
"""

MODULE = re.compile(r"^\s*module\s+\\?([\w$]+)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\([^;]*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def modules_of(path):
    return set(MODULE.findall(Path(path).read_text(errors="replace")))


def masters_of(path):
    masters = set()
    for master, _ in INSTANCE.findall(Path(path).read_text(errors="replace")):
        if master not in KEYWORDS:
            masters.add(master)
    return masters


def cell_models(folder):
    path = folder / "cells.v"
    run = subprocess.run(["yosys", "-q", "-p",
                          f"read_liberty -ignore_miss_func -ignore_miss_dir {CELL_LIBERTY}; "
                          f"write_verilog -noattr {path}"],
                         capture_output=True, text=True, env={**os.environ, "TMPDIR": "/tmp"})
    if run.returncode or not path.exists():
        sys.exit(f"cell models from {CELL_LIBERTY} failed: {run.stderr.strip()[-2000:]}")
    gate = folder / "clock_gate.v"
    gate.write_text(CLOCK_GATE)
    return [path, gate]


NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def parse_level(path, name):
    """ports and cell pins of one netlist module, each pin bit with the
    Verilog reference of its net"""
    stream = [token for token in NETLIST_TOKEN.findall(Path(path).read_text())
              if not token.startswith(("//", "/*"))]
    position = stream.index(name, stream.index("module")) if name in stream else None
    while position is not None and stream[position - 1] != "module":
        position = stream.index(name, position + 1)
    if position is None:
        sys.exit(f"no module {name} in {path}")
    ranges = {}
    ports = []
    cells = []

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def select(reference, base):
        if stream[position] != "[":
            if base in ranges:
                high, low = ranges[base]
                step = -1 if high >= low else 1
                return [f"{reference}[{bit}]" for bit in range(high, low + step, step)]
            return [reference]
        take()
        high = int(take())
        low = high
        if stream[position] == ":":
            take()
            low = int(take())
        take()
        step = -1 if high >= low else 1
        return [f"{reference}[{bit}]" for bit in range(high, low + step, step)]

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                if take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if token.startswith("\\"):
            return select(token + " ", token[1:])
        return select(token, token)

    while take() != ";":
        pass
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            span = None
            if stream[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                span = (high, low)
            while True:
                net = take()
                base = net[1:] if net.startswith("\\") else net
                if span:
                    ranges[base] = span
                if token != "wire":
                    reference = net + " " if net.startswith("\\") else net
                    if span:
                        step = -1 if span[0] >= span[1] else 1
                        ports += [(f"{base}[{bit}]", f"{reference}[{bit}]")
                                  for bit in range(span[0], span[1] + step, step)]
                    else:
                        ports.append((base, reference))
                if take() == ";":
                    break
        elif token == "assign":
            while take() != ";":
                pass
        else:
            instance = take()
            instance = instance[1:] if instance.startswith("\\") else instance
            take()
            pins = []
            while stream[position] != ")":
                if take() != ".":
                    continue
                pin = take()
                take()
                bits = expression() if stream[position] != ")" else []
                take()
                if len(bits) == 1:
                    pins.append((pin, bits[0]))
                else:
                    pins += [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            take()
            take()
            cells.append((instance, pins))
    return ports, cells


def probe(ports, cells, module, scope):
    nets = list(dict.fromkeys([reference for _, reference in ports] +
                              [net for _, pins in cells for _, net in pins if not net.startswith("1'b")]))
    words = [nets[start:start + WORD] for start in range(0, len(nets), WORD)]
    lines = ['import "DPI-C" function void power_sample(int index, longint unsigned value);',
             'import "DPI-C" function void power_write(string path);',
             "module power_probe(",
             ",\n".join(f"  input wire [{len(word) - 1}:0] word{index}" for index, word in enumerate(words)),
             ");",
             f'  bit here = $sformatf("%m") == "{scope}.power_probe";',
             '  string file = "activity.counts";',
             "  initial void'($value$plusargs(\"power_counts=%s\", file));",
             "  final if (here) power_write(file);"]
    lines += [f"  always_comb if (here) power_sample({index}, 64'(word{index}));" for index in range(len(words))]
    lines.append("endmodule")
    # a concatenation lists its most significant bit first
    connections = ",\n".join(f"  .word{index}({{{', '.join(reversed(word))}}})" for index, word in enumerate(words))
    lines.append(f"bind {module} power_probe power_probe(\n{connections}\n);")
    return nets, "\n".join(lines) + "\n"


def write_saif(path, scope, counts, nets, ports, cells):
    text = Path(counts).read_text().split("\n")
    duration = int(text[0])
    if duration <= 0:
        sys.exit(f"{counts} has no duration")
    figures = {}
    for index, net in enumerate(nets):
        line = text[1 + index].split()
        figures[net] = (int(line[0]), int(line[1]))

    def entry(name, net):
        if net.startswith("1'b"):
            toggles, high = 0, duration if net.endswith("1") else 0
        else:
            toggles, high = figures[net]
        return f"({name} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}))"

    # Names go in as written: the timer takes no escape character in them, and
    # an escaped '.' or '$' left a third of the pins unmatched.
    levels = scope.split(".")
    with open(path, "w") as saif:
        saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                   f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        for depth, level in enumerate(levels):
            saif.write(" " * depth + f"(INSTANCE {level}\n")
        saif.write("(NET\n" + "\n".join(entry(name, net) for name, net in ports) + "\n)\n")
        for instance, pins in cells:
            if pins:
                saif.write(f"(INSTANCE {instance}\n(NET\n" + "\n".join(entry(pin, net) for pin, net in pins) + "\n))\n")
        saif.write(")" * len(levels) + "\n)\n")
    return duration


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the level's design description")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists that replace their modules' RTL")
    parser.add_argument("--scope", required=True, help="the instance whose activity is written, as sct_tb.dut.u_part0")
    parser.add_argument("--work", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs; the run is single-threaded")
    parser.add_argument("--test", default="+test=workload")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]["top"]
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    saif = work / "activity.saif"
    saif.unlink(missing_ok=True)

    # sources: the bench and the RTL, less the modules the netlists replace
    netlists = [Path(path).resolve() for path in args.netlist]
    for path in netlists:
        if not path.exists():
            sys.exit(f"no netlist {path}")
    replaced = set().union(*(modules_of(path) for path in netlists))
    rtl = []
    for name in dict.fromkeys(design["files"] + design["bench"]["files"]):
        path = Path(name)
        if not path.exists():
            sys.exit(f"no source {path}")
        if not modules_of(path) & replaced:
            rtl.append(path.resolve())
    dropped = [name for name in design["files"] + design["bench"]["files"] if Path(name).resolve() not in rtl]
    print(f"netlists replace {', '.join(sorted(replaced))}; RTL left out: {', '.join(dropped)}")

    models = cell_models(work)
    known = set().union(*(modules_of(path) for path in models + netlists))
    srams = []
    # the top's RTL holds SRAMs of its own, which the bench builds too
    masters = set().union(*(masters_of(path) for path in netlists))
    below = set().union(*(masters_of(path) for path in rtl))
    for master in sorted((masters | below) - known):
        model = SRAM_MODELS / f"{master}.v"
        if model.exists():
            srams.append(model)
            known.add(master)
    missing = sorted(masters - known)
    if missing:
        sys.exit(f"no simulation model for {', '.join(missing)}")
    srams.append(SRAM_CORE)

    # the counting probe, bound into the level's module and counting in the
    # named instance alone
    level = design["top"]
    source = next((path for path in netlists if level in modules_of(path)), None)
    if source is None:
        sys.exit(f"no netlist defines {level}")
    ports, cells = parse_level(source, level)
    nets, text = probe(ports, cells, level, args.scope)
    (work / "probe.sv").write_text(text)
    (work / "counter.cpp").write_text(COUNTER)
    files = work / "files.f"
    files.write_text("\n".join(str(path) for path in models + srams + netlists + rtl
                               + [work / "probe.sv", work / "counter.cpp"]) + "\n")

    period = design["clocks"][0]["period_ns"]
    counts = work / "activity.counts"
    counts.unlink(missing_ok=True)
    plusargs = ["+verilator+seed+1", *args.test.split(), f"+period_ns={period}", f"+power_counts={counts}"]
    build = work / "obj"
    command = [args.verilator, "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "4", "--output-split-cfuncs", "1000", "--build-jobs", str(args.jobs),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--Mdir", str(build), "-o", "bench",
               "--top-module", bench, "-f", str(files)]
    start = time.time()
    with open(work / "sim.log", "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if not run.returncode:
            # the bench reads its case folders from the checkout
            run = subprocess.run([str(build / "bench")] + plusargs, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if run.returncode or "BENCH PASS" not in (work / "sim.log").read_text(errors="replace"):
        sys.exit(f"simulation failed (exit {run.returncode}) after {seconds:.0f} s, see {work / 'sim.log'}")
    if not counts.exists():
        sys.exit(f"the run counted nothing in {args.scope}, see {work / 'sim.log'}")
    lines = counts.read_text().count("\n")
    if lines != 1 + WORD * ((len(nets) + WORD - 1) // WORD):
        sys.exit(f"{counts} holds {lines - 1} nets, {len(nets)} expected")

    duration = write_saif(saif, args.scope, counts, nets, ports, cells)
    print(f"activity of {len(nets)} nets of {args.scope} over {duration} ps in {saif}; build and run {seconds:.0f} s")


if __name__ == "__main__":
    main()
