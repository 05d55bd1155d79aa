#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_MODELS = KIT / "sg13g2_sram/verilog"
SHIFT_PERIOD = 40
COMPARED_BITS = 64
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "Z", "L_HI", "L_LO"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|`[^\n]*|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith(("//", "/*", "`")):
            yield token


def parse_netlist(path, modules):
    stream = list(tokens(Path(path).read_text()))
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position]

    def expect(text):
        token = take()
        if token != text:
            raise SyntaxError(f"{path}: expected {text!r}, found {token!r}")

    def net_range():
        expect("[")
        high = int(take())
        expect(":")
        low = int(take())
        expect("]")
        return high, low

    def expression(module):
        if peek() == ")":
            return []
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            radix = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), radix)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = token[1:] if token.startswith("\\") else token
        if peek() == "[":
            take()
            high = int(take())
            low = high
            if peek() == ":":
                take()
                low = int(take())
            expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(stream):
        token = take()
        if token != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        expect("(")
        while peek() != ")":
            token = take()
            if token != ",":
                module.ports.append(token[1:] if token.startswith("\\") else token)
        take()
        expect(";")
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                span = net_range() if peek() == "[" else None
                while True:
                    name = take()
                    name = name[1:] if name.startswith("\\") else name
                    if span:
                        module.ranges[name] = span
                    if token != "wire":
                        module.directions[name] = token
                    if take() == ";":
                        break
            elif token == "assign":
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                module.aliases += list(zip(left, right))
            else:
                master = token
                name = take()
                name = name[1:] if name.startswith("\\") else name
                expect("(")
                pins = {}
                while peek() != ")":
                    if take() != ".":
                        continue
                    pin = take()
                    expect("(")
                    pins[pin] = expression(module)
                    expect(")")
                take()
                expect(";")
                module.instances[name] = (master, pins)


def pin_bits(modules, master, pin, bits):
    # a concatenation lists the most significant bit first
    if master in modules and pin in modules[master].ranges:
        high, low = modules[master].ranges[pin]
        step = -1 if high >= low else 1
        names = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
        return list(zip(names, bits))
    return [(pin, bits[0])] if bits else []


class Level:
    """scan structure of one module, with the modules below it traced once each"""

    spare_prefix = None

    def __init__(self, modules, name):
        self.modules = modules
        self.module = modules[name]
        self.root = {}
        for left, right in self.module.aliases:
            self.join(left, right)
        self.loads = defaultdict(list)
        self.drivers = {}
        self.flops = []
        self.spares = []
        for instance, (master, pins) in self.module.instances.items():
            for pin, bits in pins.items():
                for pin_bit, net in pin_bits(modules, master, pin, bits):
                    if master.startswith("sg13g2_") and pin in OUTPUT_PINS:
                        self.drivers[self.find(net)] = (instance, master)
                    else:
                        self.loads[self.find(net)].append((instance, master, pin_bit))
            # a flop left without its scan twin is on no chain either
            if re.match(r"sg13g2_s?df", master) and not instance.startswith(self.spare_prefix):
                self.flops.append(instance)
            elif re.match(r"sg13g2_s?df", master):
                self.spares.append(instance)
        self.outputs = {}
        high, low = self.module.ranges["scan_out"]
        for bit in range(min(high, low), max(high, low) + 1):
            self.outputs[self.find(f"scan_out[{bit}]")] = f"scan_out[{bit}]"
        self.below = {}

    def find(self, net):
        while self.root.get(net, net) != net:
            net = self.root[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.root[left] = right

    def output_net(self, instance, pin):
        master, pins = self.module.instances[instance]
        base = pin.split("[")[0]
        for pin_bit, net in pin_bits(self.modules, master, base, pins.get(base, [])):
            if pin_bit == pin:
                return self.find(net)
        return None

    def successors(self, net):
        """scan stages fed by a net through buffers and inverters, with their polarity"""
        found = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.append(("port", self.outputs[net], inverted))
            for instance, master, pin in self.loads[net]:
                if re.match(r"sg13g2_(buf|dlygate|dlyhold)", master) and pin == "A":
                    pending.append((self.output_net(instance, "X"), inverted))
                elif re.match(r"sg13g2_inv_", master) and pin == "A":
                    pending.append((self.output_net(instance, "Y"), 1 - inverted))
                elif master.startswith("sg13g2_sdf") and pin == "SCD":
                    found.append(("flop", instance, inverted))
                elif master in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (instance, master, pin), inverted))
        return found

    def clock_root(self, instance):
        """the port that clocks a flop, through the tree's buffers, inverters and clock gates"""
        net = self.output_net(instance, "CLK")
        for _ in range(200):
            if net not in self.drivers:
                return net
            driver, master = self.drivers[net]
            if re.match(r"sg13g2_(buf|inv|dlygate)", master):
                net = self.output_net(driver, "A")
            elif re.match(r"sg13g2_s?lgcp", master):
                net = self.output_net(driver, "CLK")
            else:
                return f"{driver} ({master})"
        return None

    def block_chain(self, master, pin):
        if master not in self.below:
            self.below[master] = Level(self.modules, master)
        return self.below[master].trace(pin)

    def trace(self, port):
        """flops reached from one scan input, the scan outputs reached with their inversion, and faults"""
        flops = []
        ends = []
        faults = []
        seen = set()
        pending = [(self.find(port), 0)]
        while pending:
            net, inverted = pending.pop()
            stages = self.successors(net)
            if len(stages) != 1:
                names = ", ".join(str(stage[1]) for stage in stages) or "no scan stage"
                faults.append(f"{net} feeds {names}")
            for kind, item, flip in stages:
                polarity = inverted ^ flip
                if kind == "port":
                    ends.append((item, polarity))
                elif kind == "flop":
                    if item in seen:
                        faults.append(f"{item} is reached twice")
                        continue
                    seen.add(item)
                    flops.append(item)
                    pending.append((self.output_net(item, "Q"), polarity))
                else:
                    instance, master, pin = item
                    inner_flops, inner_ends, inner_faults = self.block_chain(master, pin)
                    flops += [f"{instance}/{flop}" for flop in inner_flops]
                    faults += [f"{instance}: {fault}" for fault in inner_faults]
                    for inner_port, inner_inverted in inner_ends:
                        pending.append((self.output_net(instance, inner_port), polarity ^ inner_inverted))
        return flops, ends, faults

    def all_flops(self):
        names = list(self.flops)
        for instance, (master, _) in self.module.instances.items():
            if master in self.modules:
                if master not in self.below:
                    self.below[master] = Level(self.modules, master)
                names += [f"{instance}/{flop}" for flop in self.below[master].all_flops()]
        return names

    def all_spares(self):
        names = list(self.spares)
        for instance, (master, _) in self.module.instances.items():
            if master in self.below:
                names += [f"{instance}/{flop}" for flop in self.below[master].all_spares()]
        return names


def trace_level(modules, top):
    level = Level(modules, top)
    width = level.module.ranges["scan_in"][0] + 1
    chains = {}
    for chain in range(width):
        chains[chain] = level.trace(f"scan_in[{chain}]")
    faults = []
    owner = {}
    for chain, (order, ends, chain_faults) in chains.items():
        faults += [f"chain {chain}: {fault}" for fault in chain_faults]
        if [port for port, _ in ends] != [f"scan_out[{chain}]"]:
            faults.append(f"chain {chain}: reaches {', '.join(port for port, _ in ends) or 'no scan output'}")
        for flop in order:
            if flop in owner:
                faults.append(f"chain {chain}: {flop} is also on chain {owner[flop]}")
            owner[flop] = chain
    loose = [flop for flop in level.all_flops() if flop not in owner]
    if loose:
        faults.append(f"{len(loose)} flops on no chain, first {loose[0]}")
    return level, chains, faults


def write_bench(folder, level, chains, cycles, seed):
    module = level.module
    width = len(chains)
    generator = random.Random(seed)
    stimulus = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(folder / "scan_in.mem", "w") as out:
        for row in stimulus:
            out.write("".join(str(bit) for bit in reversed(row)) + "\n")

    clocks = [port for port in module.ports if port in ("core_clk", "link_clk", "hclk")]
    resets = [port for port in module.ports if port in ("core_rst_n", "link_rst_n", "hresetn")]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port in resets or port in ("scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    joined = ",\n    ".join(connections)
    bench = f"""`timescale 1ns/10ps
module scan_shift_bench;

  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stimulus [0:{cycles - 1}];
  integer trace_file;

  {module.name} dut (
    {joined}
  );

  // every clock pulses once a cycle and idles low, as on the tester. scan_out
  // is sampled at the start of each cycle, before the new scan_in bit.
  initial begin
    $readmemb("scan_in.mem", stimulus);
    trace_file = $fopen("scan_out.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      $fdisplay(trace_file, "%b", scan_out);
      scan_in = stimulus[cycle];
      #{SHIFT_PERIOD // 4} clock = 1'b1;
      #{SHIFT_PERIOD // 2} clock = 1'b0;
      #{SHIFT_PERIOD // 4};
    end
    $fclose(trace_file);
    $finish;
  end

endmodule
"""
    (folder / "scan_shift_bench.sv").write_text(bench)
    return stimulus


def measured_lag(inputs, outputs, inverted):
    """the one delay at which the output repeats the input, or None"""
    for lag in range(len(outputs)):
        compared = outputs[lag:]
        if len(compared) < COMPARED_BITS:
            return None
        if all(out == str(bit ^ inverted) for out, bit in zip(compared, inputs)):
            return lag
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its blocks' netlists")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command that runs a file list with a top module")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spare-prefix", required=True, help="spare flops, on no chain and held by the spare check")
    parser.add_argument("--patch", help="metal-only patch whose spare flops must each be on one chain of their clock")
    parser.add_argument("--notes", help="the level's figure table of the integration notes, with its chain lengths")
    args = parser.parse_args()
    Level.spare_prefix = args.spare_prefix

    modules = {}
    for path in args.netlist:
        if not Path(path).exists():
            print(f"netlist {path} missing")
            return 1
        parse_netlist(path, modules)
    level, chains, faults = trace_level(modules, args.top)

    longest = max(len(order) for order, *_ in chains.values())
    cycles = longest + COMPARED_BITS + 8
    folder = Path(args.work)
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = write_bench(folder, level, chains, cycles, args.seed)

    masters = {master for module in modules.values() for master, _ in module.instances.values()}
    sources = ["+define+FUNCTIONAL"]
    sources += [str(SRAM_MODELS / f"{master}.v") for master in sorted(masters) if master.startswith("RM_IHPSG13")]
    if len(sources) > 1:
        sources.append(str(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    sources += [f"-v {model}" for model in CELL_MODELS]
    sources += [str(Path(path).resolve()) for path in args.netlist]
    sources.append("scan_shift_bench.sv")
    (folder / "files.f").write_text("\n".join(sources) + "\n")

    (folder / "scan_out.txt").unlink(missing_ok=True)
    with open(folder / "sim.log", "w") as log:
        run = subprocess.run(args.simulate.split() + ["netlist", "files.f", "scan_shift_bench"],
                             cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    trace = folder / "scan_out.txt"
    if run.returncode != 0 or not trace.exists():
        print(f"simulation failed (exit {run.returncode}), see {folder / 'sim.log'}")
        return 1
    samples = trace.read_text().split()
    if len(samples) != cycles:
        print(f"simulation gave {len(samples)} of {cycles} cycles")
        return 1

    # a spare flop that a patch uses joins exactly one chain of its own clock
    used = []
    if args.patch:
        for number, line in enumerate(open(args.patch), 1):
            words = line.split("#")[0].split()
            if len(words) >= 3 and words[0] in ("connect", "open"):
                name = words[1].replace("\\", "")
                if name in level.spares and name not in used:
                    used.append(name)
            elif words and not (words[0] == "net" and len(words) == 2):
                faults.append(f"patch line {number} not read")
        for name in used:
            root = level.clock_root(name)
            owners = [(chain, order.index(name)) for chain, (order, *_) in chains.items() if name in order]
            if len(owners) != 1:
                faults.append(f"used spare {name} is on {len(owners)} chains")
                continue
            chain, position = owners[0]
            domains = {level.clock_root(flop) for flop in chains[chain][0] if "/" not in flop}
            print(f"{name}: chain {chain}, position {position + 1}, clock {root}")
            if domains != {root}:
                faults.append(f"used spare {name} on {root} joins chain {chain} of {', '.join(sorted(map(str, domains)))}")

    # chain lengths as the integration notes give them
    noted = {}
    if args.notes:
        inside = False
        for line in open(args.notes):
            if line.startswith(".. table::"):
                inside = "scan chains" in line
            elif inside:
                match = re.match(r"\s+(\d+)\s+.*\s([\d,]+)\s*$", line)
                if match:
                    noted[int(match.group(1))] = int(match.group(2).replace(",", ""))
        if sorted(noted) != sorted(chains):
            faults.append(f"the notes {args.notes} give chains {sorted(noted)}")

    failed = bool(faults)
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{len(level.all_spares()) - len(used)} spare flops ({args.spare_prefix}*) left out of the chains"
          + (f", {len(used)} used by the patch" if args.patch else ""))
    print(f"{'chain':>5} {'flops':>6} {'notes':>6} {'inverted':>8} {'delay':>6}  result")
    width = len(chains)
    for chain, (order, ends, _) in chains.items():
        inverted = ends[0][1] if ends else 0
        inputs = [row[chain] for row in stimulus]
        outputs = [sample[width - 1 - chain] for sample in samples]
        lag = measured_lag(inputs, outputs, inverted)
        good = lag == len(order) and (not args.notes or noted.get(chain) == len(order))
        failed |= not good
        shown = "none" if lag is None else str(lag)
        note = str(noted.get(chain, "-"))
        print(f"{chain:>5} {len(order):>6} {note:>6} {'yes' if inverted else 'no':>8} {shown:>6}  {'pass' if good else 'FAIL'}")
    print(f"scan shift of {args.top}: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
