#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

import scan_shift
from reset_x import CELL_MODELS, CORE_PERIOD, CORE_RESET, FABRIC_PERIOD, FABRIC_RESET, LINK_PERIOD, SRAM_MODELS, \
    SRAMS, TOP_PORTS

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "capture")
CLOCKS = ("core_clk", "link_clk", "hclk")
KINDS = {
    "sct_top": "frozen top",
    "sct_top_eco": "top after the kit update",
    "sct_top_rev2": "revision 2, the top after the kit update with a metal-only change",
    "sct_top_rev3": "revision 3, the top built on the updated kit from synthesis",
}
CELL_OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
ID_ADDRESS = 0x000
CTRL_ADDRESS = 0x004
FREEZE = 0x2


class Unreadable(Exception):
    pass


def count(value):
    return f"{value:,}"


def ns(value, digits=3):
    return f"{value:.{digits}f}"


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: no {what} ({error.strerror})")


# flat timing, one report a corner in mode func
def read_flat(path, corner):
    figures = {"clocks": {}, "groups": {}}
    for line in read_text(path, "flat timing report").splitlines():
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "flat" and len(words) == 6:
                figures["corner"], figures["mode"] = words[3], words[5]
            elif words[0] == "clock" and len(words) >= 4 and len(words) % 2 == 0:
                values = dict(zip(words[2::2], words[3::2]))
                figures["clocks"][words[1]] = {
                    "sinks": int(values["sinks"]), "unclocked": int(values["unclocked"]),
                    "earliest": float(values["insertion_min"]), "latest": float(values["insertion_max"]),
                    "skew": float(values["skew"])}
            elif words[0] == "clock_group" and len(words) == 8:
                figures["groups"][(words[1], words[2], words[3])] = (
                    int(words[4]), float(words[5]), float(words[6]), float(words[7]))
        except (KeyError, ValueError):
            raise Unreadable(f"{path}: unreadable line: {line.strip()}")
    if figures.get("corner") != corner or figures.get("mode") != "func":
        raise Unreadable(f"{path}: not a report of mode func at the {corner} corner")
    for clock in CLOCKS:
        if clock not in figures["clocks"]:
            raise Unreadable(f"{path}: no clock line for {clock}")
        if ("top", "registers") not in [key[1:] for key in figures["groups"] if key[0] == clock]:
            raise Unreadable(f"{path}: no group of the top's registers on {clock}")
    return figures


def merge_groups(groups, clock, blocks, kind):
    found = [value for (name, block, group_kind), value in groups.items()
             if name == clock and block in blocks and group_kind == kind]
    if not found:
        return None
    sinks = sum(value[0] for value in found)
    mean = sum(value[0] * value[2] for value in found) / sinks
    return sinks, min(value[1] for value in found), mean, max(value[3] for value in found)


# hand-off constraints, one file a mode and corner
DELAY = re.compile(r"^set_(input|output)_delay (-?\d+\.\d+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay "
                   r"\[get_ports \{(.*)\}\]$")
ARRIVAL = re.compile(r"^# (\w+) (max|min) arrival (-?\d+\.\d+) ns at (\S+)$")


def port_tokens(text):
    tokens = []
    for braced, plain in re.findall(r"\{([^{}]+)\}|([^\s{}]+)", text):
        tokens.append(braced or plain)
    return tokens


def read_sdc(path, design, mode, corner):
    delays = []
    arrivals = {}
    text = read_text(path, "hand-off constraints")
    lines = text.splitlines()
    if not lines or not lines[0].startswith(f"# {design}, {mode} mode, {corner} corner:"):
        raise Unreadable(f"{path}: not the hand-off constraints of {design} in mode {mode} at the {corner} corner")
    for line in lines:
        match = ARRIVAL.match(line)
        if match:
            clock, bound, value, pin = match.groups()
            arrivals[(clock, bound)] = (float(value), pin)
            continue
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line)
            if not match:
                raise Unreadable(f"{path}: unreadable line: {line}")
            direction, value, clock, bound, ports = match.groups()
            if (clock, bound) not in arrivals:
                raise Unreadable(f"{path}: no {bound} arrival of {clock} ahead of its delays")
            delays.append((direction, clock, bound, float(value), port_tokens(ports)))
    for clock in CLOCKS:
        for bound in ("max", "min"):
            if (clock, bound) not in arrivals:
                raise Unreadable(f"{path}: no {bound} arrival of {clock}")
    if not delays:
        raise Unreadable(f"{path}: no port delays")
    return delays, arrivals


def natural(token):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", token)]


def port_text(tokens):
    # consecutive bits of one bus as a range
    bits = {}
    names = []
    for token in sorted(tokens, key=natural):
        match = re.match(r"^(\w+)\[(\d+)\]$", token)
        if match:
            if match.group(1) not in bits:
                names.append(match.group(1))
                bits[match.group(1)] = []
            bits[match.group(1)].append(int(match.group(2)))
        else:
            names.append(token)
    parts = []
    for name in names:
        if name not in bits:
            parts.append(name)
            continue
        values = sorted(bits[name])
        start = previous = values[0]
        for value in values[1:] + [None]:
            if value is not None and value == previous + 1:
                previous = value
                continue
            parts.append(f"{name}[{start}]" if start == previous else f"{name}[{start}:{previous}]")
            if value is not None:
                start = previous = value
    return ", ".join(parts)


def budget_rows(sdcs, design):
    """one row for each group of ports that takes the same delays at every corner"""
    rows = []
    references = {}
    for mode in MODES:
        per_port = {}
        for corner in CORNERS:
            delays, arrivals = read_sdc(sdcs[(mode, corner)], design, mode, corner)
            for key, value in arrivals.items():
                if (corner, key) in references and references[(corner, key)] != value:
                    raise Unreadable(f"{sdcs[(mode, corner)]}: the {key[1]} arrival of {key[0]} differs from mode func")
                references[(corner, key)] = value
            for direction, clock, bound, value, ports in delays:
                arrival = arrivals[(clock, bound)][0]
                budget = value - arrival if direction == "input" else value + arrival
                for port in ports:
                    entry = per_port.setdefault((direction, bound, port, clock), {"clock": clock, "values": {}})
                    if corner in entry["values"]:
                        raise Unreadable(f"{sdcs[(mode, corner)]}: {port} takes more than one {bound} {direction} "
                                         f"delay against {clock}")
                    entry["values"][corner] = (value, budget)
        groups = {}
        for (direction, bound, port, _), entry in per_port.items():
            if set(entry["values"]) != set(CORNERS):
                raise Unreadable(f"{design} {mode}: {port} has no {bound} {direction} delay at every corner")
            budgets = {round(budget, 4) for _, budget in entry["values"].values()}
            if len(budgets) != 1:
                raise Unreadable(f"{design} {mode}: the {bound} {direction} budget of {port} differs between corners")
            key = (direction, bound, entry["clock"], budgets.pop(),
                   tuple(entry["values"][corner][0] for corner in CORNERS))
            groups.setdefault(key, []).append(port)
        for (direction, bound, clock, budget, values), ports in groups.items():
            rows.append((MODES.index(mode), direction, bound, CLOCKS.index(clock), sorted(ports, key=natural)[0],
                         [mode, clock, f"{direction} {bound}", ns(budget + 0.0, 3)]
                         + [ns(value, 4) for value in values] + [port_text(ports)]))
    rows.sort(key=lambda row: (row[0], row[1], row[2] == "min", row[3], natural(row[4])))
    return [row[-1] for row in rows], references


# netlists: chains, clocks of the chains and spares
class Design:
    def __init__(self, netlists, top, spare_prefix):
        self.modules = {}
        for path in netlists:
            if not Path(path).exists():
                raise Unreadable(f"{path}: no netlist")
            try:
                scan_shift.parse_netlist(path, self.modules)
            except (SyntaxError, ValueError, IndexError) as error:
                raise Unreadable(f"{path}: unreadable netlist ({error})")
        if top not in self.modules:
            raise Unreadable(f"no module {top} in {', '.join(netlists)}")
        scan_shift.Level.spare_prefix = spare_prefix
        self.top = top
        self.prefix = spare_prefix
        self.levels = {}
        self.drivers = {}
        self.roots = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = scan_shift.Level(self.modules, name)
            drivers = {}
            for instance, (master, pins) in self.modules[name].instances.items():
                for pin, bits in pins.items():
                    for pin_bit, net in scan_shift.pin_bits(self.modules, master, pin, bits):
                        if pin_bit in CELL_OUTPUTS:
                            drivers[self.levels[name].find(net)] = (instance, master)
            self.drivers[name] = drivers
        return self.levels[name]

    def clock_root(self, module, net):
        """the input port of a module that a clock net is buffered from"""
        level = self.level(module)
        net = level.find(net)
        key = (module, net)
        if key in self.roots:
            return self.roots[key]
        path = []
        while True:
            if self.modules[module].directions.get(net) == "input":
                root = net
                break
            if (module, net) in self.roots:
                root = self.roots[(module, net)]
                break
            path.append(net)
            if net not in self.drivers[module]:
                raise Unreadable(f"{module}: clock net {net} has no driver and is no input")
            instance, master = self.drivers[module][net]
            if re.match(r"sg13g2_(buf|inv)_", master):
                net = level.output_net(instance, "A")
            elif re.match(r"sg13g2_s?lgcp_", master):
                net = level.output_net(instance, "CLK")
            else:
                raise Unreadable(f"{module}: clock net {net} is driven by {instance} ({master})")
            if net is None:
                raise Unreadable(f"{module}: {instance} has no clock input")
        for step in path:
            self.roots[(module, step)] = root
        return root

    def flop_clock(self, flop):
        top = self.level(self.top)
        if "/" not in flop:
            return self.clock_root(self.top, top.output_net(flop, "CLK"))
        instance, inner = flop.split("/", 1)
        master = self.modules[self.top].instances[instance][0]
        port = self.clock_root(master, self.level(master).output_net(inner, "CLK"))
        return self.clock_root(self.top, top.output_net(instance, port))

    def chains(self):
        top, chains, faults = scan_shift.trace_level(self.modules, self.top)
        if faults:
            raise Unreadable(f"{self.top}: scan chains not traced: {'; '.join(faults[:3])}")

        # a partition's own chain number, from the flops that its chains reach
        inner = {}
        for instance, (master, _) in sorted(self.modules[self.top].instances.items()):
            if master in self.modules and "scan_in" in self.modules[master].ranges:
                width = self.modules[master].ranges["scan_in"][0] + 1
                for chain in range(width):
                    order, _, chain_faults = self.level(master).trace(f"scan_in[{chain}]")
                    if chain_faults:
                        raise Unreadable(f"{master}: chain {chain} not traced: {chain_faults[0]}")
                    inner[(master, frozenset(order))] = chain

        rows = []
        for chain, (order, _, _) in sorted(chains.items()):
            blocks = sorted({flop.split("/", 1)[0] if "/" in flop else "top" for flop in order})
            if blocks == ["top"]:
                place = "top"
            elif len(blocks) == 1:
                master = self.modules[self.top].instances[blocks[0]][0]
                flops = frozenset(flop.split("/", 1)[1] for flop in order)
                if (master, flops) not in inner:
                    raise Unreadable(f"{self.top}: chain {chain} is no chain of {blocks[0]}")
                place = f"{blocks[0]} chain {inner[(master, flops)]}"
            else:
                place = ", ".join(blocks)
            clocks = sorted({self.flop_clock(flop) for flop in order}, key=CLOCKS.index)
            rows.append([str(chain), place, ", ".join(clocks), count(len(order))])
        return rows

    def contents(self):
        top = self.modules[self.top]
        blocks = sorted((name for name, (master, _) in top.instances.items() if master in self.modules), key=natural)
        masters = {self.modules[self.top].instances[name][0] for name in blocks}
        if len(masters) != 1:
            raise Unreadable(f"{self.top}: hardened blocks of {len(masters)} kinds")
        part = masters.pop()

        def macros(module):
            return sorted(master for master, _ in self.modules[module].instances.values()
                          if master.startswith("RM_IHPSG13_"))

        top_macros = macros(self.top)
        part_macros = macros(part)
        rows = [
            ["partitions", f"{len(blocks)} ({', '.join(blocks)}) of {part}"],
            ["SRAM macros", f"{len(top_macros)} in the top and {len(part_macros)} in each partition, "
                            f"{len(top_macros) + len(blocks) * len(part_macros)} in all"],
        ]
        for module, label in ((self.top, "top"), (part, "partition")):
            clusters = set()
            cells = 0
            used = []
            for name, (master, pins) in self.modules[module].instances.items():
                if not name.startswith(self.prefix):
                    continue
                match = re.match(re.escape(self.prefix) + r"(c\d+)_", name)
                if not match:
                    raise Unreadable(f"{module}: spare {name} names no cluster")
                clusters.add(match.group(1))
                cells += 1
                if re.match(r"sg13g2_tie", master):
                    continue
                connected = [pin for pin, bits in pins.items() if bits]
                outputs = [pin for pin in connected if pin in CELL_OUTPUTS]
                if outputs or (master.startswith("sg13g2_antenna") and connected):
                    used.append(match.group(1))
            in_use = "none in use" if not used else \
                f"{len(used)} in use (clusters {', '.join(sorted(set(used), key=natural))})"
            rows.append([f"spare cells, {label}", f"{len(clusters)} clusters, {count(cells)} cells, {in_use}"])
        return rows, part


# registers read over AHB-Lite from the netlist
def register_bench():
    return f"""`timescale 1ns/1ps
module figures_bench;
{TOP_PORTS}
  sct_top dut (.*);

  always #{CORE_PERIOD / 2:.4f} core_clk = ~core_clk;
  always #{LINK_PERIOD / 2:.4f} link_clk = ~link_clk;
  always #{FABRIC_PERIOD / 2:.4f} hclk = ~hclk;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    waited = 0;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1 && waited < 16) begin
      waited++;
      @(negedge hclk);
    end
    $display("figures %s %03h %08h response %b waited %0d", write ? "write" : "read", address, ahb_hrdata,
             ahb_hresp, waited);
  endtask

  initial begin
    fork
      #{FABRIC_RESET:.3f} hresetn = 1'b1;
      #{CORE_RESET:.3f} begin
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge hclk);
    ahb_hready = 1'b1;
    transfer(1'b0, 12'h{ID_ADDRESS:03x}, '0);
    transfer(1'b0, 12'h{CTRL_ADDRESS:03x}, '0);
    transfer(1'b1, 12'h{CTRL_ADDRESS:03x}, 32'h{FREEZE:08x});
    transfer(1'b0, 12'h{CTRL_ADDRESS:03x}, '0);
    $display("figures done");
    $finish;
  end

endmodule
"""


def read_registers(netlists, work, simulate):
    folder = Path(work)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "figures_bench.sv").write_text(register_bench())
    files = ["+define+FUNCTIONAL"]
    files += [str(SRAM_MODELS / f"{macro}.v") for macro in SRAMS["sct_top"]]
    files.append(str(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    files += [f"-v {model}" for model in CELL_MODELS]
    files += [str(Path(path).resolve()) for path in netlists]
    files.append("figures_bench.sv")
    (folder / "files.f").write_text("\n".join(files) + "\n")
    log = folder / "sim.log"
    with open(log, "w") as out:
        run = subprocess.run(simulate.split() + ["netlist", "files.f", "figures_bench"],
                             cwd=folder, stdout=out, stderr=subprocess.STDOUT)
    text = log.read_text()
    if run.returncode != 0 or "figures done" not in text:
        raise Unreadable(f"register simulation failed (exit {run.returncode}), see {log}")
    transfers = []
    for line in text.splitlines():
        if not line.startswith("figures ") or line == "figures done":
            continue
        match = re.match(r"^figures (read|write) ([0-9a-f]{3}) ([0-9a-f]{8}) response ([01]) waited (\d+)$", line)
        if not match:
            raise Unreadable(f"{log}: unreadable line: {line}")
        kind, address, data, response, waited = match.groups()
        if response != "0" or int(waited) >= 16:
            raise Unreadable(f"{log}: {kind} of 0x{address} not completed with OKAY: {line}")
        transfers.append((kind, int(address, 16), int(data, 16)))
    if [(kind, address) for kind, address, _ in transfers] != \
            [("read", ID_ADDRESS), ("read", CTRL_ADDRESS), ("write", CTRL_ADDRESS), ("read", CTRL_ADDRESS)]:
        raise Unreadable(f"{log}: not the four transfers of the bench")
    identifier = transfers[0][2]
    before = transfers[1][2]
    after = transfers[3][2]
    if identifier >> 8 != 0x534354:
        raise Unreadable(f"{log}: ID 0x{identifier:08X} is not the block's")
    freeze = "present" if after & FREEZE else "absent"
    return [
        ["revision", f"{identifier & 0xFF} (low byte of ID)"],
        ["ID (0x000) after reset", f"0x{identifier:08X}"],
        ["CTRL (0x004) after reset", f"0x{before:08X}"],
        ["CTRL after a write of 0x00000002", f"0x{after:08X}, so CTRL.FREEZE is {freeze}"],
    ]


# reStructuredText simple tables
def table(caption, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    text = [f".. table:: {caption}", ""]
    text += ["   " + rule, "   " + line(header), "   " + rule]
    text += ["   " + line(row) for row in rows]
    text += ["   " + rule, ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="figures of a handed-off top, from its database")
    parser.add_argument("--level", required=True, choices=sorted(KINDS))
    parser.add_argument("--design", default="sct_top")
    parser.add_argument("--flat", nargs=3, required=True, metavar=("SLOW", "TYP", "FAST"),
                        help="flat timing reports of mode func")
    parser.add_argument("--sdc", nargs=9, required=True,
                        help="hand-off constraints, func, shift and capture, each slow, typ and fast")
    parser.add_argument("--netlist", nargs=2, required=True, metavar=("TOP", "PARTITION"),
                        help="handed-off netlists of the top and of its partition")
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--work", required=True, help="folder of the register simulation")
    parser.add_argument("--simulate", required=True, help="command that runs a file list with a top module")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        flats = {corner: read_flat(path, corner) for corner, path in zip(CORNERS, args.flat)}
        sdcs = {}
        for index, path in enumerate(args.sdc):
            sdcs[(MODES[index // 3], CORNERS[index % 3])] = path
        budgets, references = budget_rows(sdcs, args.design)
        design = Design(args.netlist, args.design, args.spare_prefix)
        contents, part = design.contents()
        chains = design.chains()
        registers = read_registers(args.netlist, args.work, args.simulate)
    except Unreadable as error:
        print(f"FAIL {args.level}: {error}")
        return 1

    clock_rows = []
    group_rows = []
    for corner in CORNERS:
        figures = flats[corner]
        for clock in CLOCKS:
            tree = figures["clocks"][clock]
            mean = figures["groups"][(clock, "top", "registers")][2]
            clock_rows.append([corner, clock, count(tree["sinks"]), count(tree["unclocked"]), ns(tree["earliest"]),
                               ns(tree["latest"]), ns(tree["skew"]), ns(mean)])
        blocks = sorted({key[1] for key in figures["groups"] if key[1] != "top"}, key=natural)
        for label, group in (("top registers", (["top"], "registers")), ("top SRAM clock pins", (["top"], "macros")),
                             ("partition registers", (blocks, "registers")),
                             ("partition SRAM clock pins", (blocks, "macros"))):
            merged = merge_groups(figures["groups"], "core_clk", *group)
            if merged is None:
                print(f"FAIL {args.level}: no {label} on core_clk at the {corner} corner")
                return 1
            sinks, least, mean, most = merged
            group_rows.append([corner, label, count(sinks), ns(least), ns(mean), ns(most)])

    reference_rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            late, pin = references[(corner, (clock, "max"))]
            early, early_pin = references[(corner, (clock, "min"))]
            if early_pin != pin:
                print(f"FAIL {args.level}: the early and late arrivals of {clock} at {corner} name two registers")
                return 1
            reference_rows.append([clock, corner, ns(late, 4), ns(early, 4), f"``{pin}``"])

    kind = KINDS[args.level]
    text = [f".. generated by scripts/integration_figures.py from the handed-off database {args.level} ({kind})",
            "   and its partition's; make handoff rebuilds it and sign-off holds it equal to the committed copy", ""]
    text.append(table(f"{args.level}: revision, read over AHB-Lite from the routed netlist in simulation",
                      ["item", "value"], registers))
    text.append(table(f"{args.level}: contents of the routed netlists", ["item", "value"], contents))
    text.append(table(f"{args.level}: clock arrival from the clock port in mode func, flat across the hierarchy, "
                      "late arrivals with 5% OCV (ns)",
                      ["corner", "clock", "sinks", "unclocked", "earliest", "latest", "skew", "mean at top registers"],
                      clock_rows))
    text.append(table(f"{args.level}: core clock arrival by group of sinks, as above (ns)",
                      ["corner", "sinks", "count", "earliest", "mean", "latest"], group_rows))
    text.append(table(f"{args.level}: reference arrivals of the hand-off constraints, at the register nearest "
                      "the mean (ns)", ["clock", "corner", "late", "early", "register"], reference_rows))
    text.append(table(f"{args.level}: port delays of the hand-off constraints, counted from the clock port, "
                      "and the budget from the reference arrival that they hold (ns)",
                      ["mode", "clock", "delay", "budget", "slow", "typ", "fast", "ports"], budgets))
    text.append(table(f"{args.level}: scan chains of the routed netlists, with the partitions' chains traced "
                      f"through {part}", ["chain", "place", "clock", "flops"], chains))
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    partial = output.with_name(output.name + ".part")
    partial.write_text("\n".join(text))
    partial.rename(output)
    print(f"{output}: {args.level}, revision {registers[0][1].split()[0]}, {len(chains)} chains, "
          f"{len(budgets)} port delay rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
