#!/usr/bin/env python3
"""Unit activity over a bench run: the monitor's generator and the reader of its log."""

import argparse
import collections
import re
import sys
from pathlib import Path

WRAPPER_MARK = "addr_fall"


class ActivityError(Exception):
    pass


def read_registers(path):
    names = []
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ActivityError(f"{path}:{number}: {len(fields)} fields")
            if fields[1] == "kept":
                names.append(fields[0])
            elif fields[1] != "removed":
                raise ActivityError(f"{path}:{number}: unknown fate {fields[1]}")
    if not names:
        raise ActivityError(f"{path}: no register")
    return names


def signal_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def unit_of(signal):
    """The instance that a register belongs to: its lane, else the first level."""
    parts = signal.split(".")
    if len(parts) == 1:
        return "(level)"
    if parts[0].startswith("g_lane"):
        return ".".join(parts[:3])
    return parts[0]


def read_rtl(folder):
    """Per module: its instances and the element counts of its unpacked arrays."""
    constants = {}
    modules = {}
    texts = {}
    for path in sorted(folder.glob("*.sv")):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            texts[found.group(1)] = found.group(2)
        for found in re.finditer(r"\b(?:localparam|parameter)\s+int\s+(\w+)\s*=\s*([^;,]+)", text):
            constants.setdefault(found.group(1), found.group(2).strip())

    def value(expression):
        expression = re.sub(r"\b\w+::", "", expression)
        for _ in range(8):
            expression = re.sub(r"\b([A-Z_][A-Z0-9_]*)\b",
                                lambda match: f"({constants.get(match.group(1), match.group(1))})", expression)
        if not re.fullmatch(r"[\d\s()+\-*/]+", expression):
            raise ActivityError(f"cannot evaluate the dimension {expression}")
        return int(eval(expression.replace("/", "//")))

    for name, text in texts.items():
        instances = {}
        for found in re.finditer(r"\b(sct_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", text):
            instances[found.group(2)] = found.group(1)
        arrays = {}
        for found in re.finditer(r"\blogic\b[^;()]*?\b(\w+)\s*\[([^\]]+)\]\s*;", text):
            dimension = found.group(2)
            if ":" in dimension:
                high, low = (value(part) for part in dimension.split(":"))
                arrays[found.group(1)] = range(min(high, low), max(high, low) + 1)
            else:
                arrays[found.group(1)] = range(value(dimension))
        modules[name] = (instances, arrays)
    return modules


def elements(modules, top, signal):
    """A signal's event expressions: the whole name, or each element of an unpacked array."""
    module = top
    parts = signal.split(".")
    for part in parts[:-1]:
        instances, _ = modules[module]
        if part in instances:
            module = instances[part]
    _, arrays = modules[module]
    if parts[-1] in arrays:
        return [f"{signal}[{index}]" for index in arrays[parts[-1]]]
    return [signal]


def generate(args):
    modules = read_rtl(args.rtl)
    signals = []
    for prefix, path, module in [("", args.top_registers, "sct_top")] + [
            (f"{name}.", args.partition_registers, "sct_partition") for name in args.partitions]:
        seen = set()
        for name in read_registers(path):
            signal = signal_of(name)
            if signal in seen:
                continue
            seen.add(signal)
            level = prefix.rstrip(".") or "top"
            signals.append((level, unit_of(signal), signal,
                            [prefix + element for element in elements(modules, module, signal)]))
    units = sorted({(level, unit) for level, unit, _, _ in signals})
    units += sorted({(level, "(all)") for level, _, _, _ in signals})
    units += sorted({(level, "g_lane[*]") for level, unit, _, _ in signals if unit.startswith("g_lane")})
    wrappers = sorted({(level, unit) for level, unit, signal, _ in signals
                       if signal == f"{unit}.{WRAPPER_MARK}"})
    nested = sorted({(level, ".".join(signal.split(".")[:-1])) for level, unit, signal, _ in signals
                     if signal.split(".")[-1] == WRAPPER_MARK and "." in signal.split(".", 1)[1]})
    macros = [(level, unit, (f"{level}." if level != "top" else "") + f"{unit}.u_macro")
              for level, unit in wrappers]
    macros += [(level, path, (f"{level}." if level != "top" else "") + f"{path}.u_macro")
               for level, path in nested]
    macro_of_unit = {(level, unit): index for index, (level, unit, _) in enumerate(macros)}
    root = args.dut

    lines = ["// generated by scripts/unit_activity.py from synthesis's register records", "",
             "module unit_activity;", ""]
    lines.append(f"  bit [{len(signals) - 1}:0] changed;")
    lines.append(f"  longint unsigned cycles, signal_cycles[{len(signals)}], idle_cycles[{len(signals)}];")
    lines.append(f"  longint unsigned unit_cycles[{len(units)}];")
    lines.append(f"  longint unsigned edges[{len(macros)}], accesses[{len(macros)}], writes[{len(macros)}];")
    lines.append(f"  bit [{len(macros) - 1}:0] access;")
    lines.append(f"  bit [{max(len(args.busy), 1) - 1}:0] busy_now, busy_before;")
    lines.append(f"  longint unsigned busy_cycles[{max(len(args.busy), 1)}], outside_cycles[{max(len(args.busy), 1)}];")
    lines.append("")
    lines.append("  // register changes")
    for index, (_, _, _, paths) in enumerate(signals):
        events = " or ".join(f"{root}.{path}" for path in paths)
        lines.append(f"  always @({events}) changed[{index}] = 1'b1;")
    lines.append("")
    lines.append("  // macro accesses at their own clock edge")
    for index, (_, _, path) in enumerate(macros):
        lines.append(f"  always @(posedge {root}.{path}.A_CLK) begin")
        lines.append(f"    edges[{index}]++;")
        lines.append(f"    if ({root}.{path}.A_MEN === 1'b1) accesses[{index}]++;")
        lines.append(f"    if ({root}.{path}.A_MEN === 1'b1 && {root}.{path}.A_WEN === 1'b1) writes[{index}]++;")
        lines.append("  end")
    lines.append("")
    lines.append("  // one count a core cycle; a wrapper's access is its macro's enable at this edge")
    lines.append(f"  always @(posedge {root}.core_clk) begin")
    lines.append("    cycles++;")
    for index, (_, _, path) in enumerate(macros):
        lines.append(f"    access[{index}] = {root}.{path}.A_MEN === 1'b1;")
    lines.append("    for (int i = 0; i < $size(changed); i++)")
    lines.append("      if (changed[i]) signal_cycles[i]++;")
    for index, (level, unit, signal, _) in enumerate(signals):
        owner = macro_of_unit.get((level, unit))
        for (nested_level, path), macro in macro_of_unit.items():
            if nested_level == level and signal.startswith(path + "."):
                owner = macro
        if owner is not None:
            lines.append(f"    if (changed[{index}] && !access[{owner}]) idle_cycles[{index}]++;")
    by_unit = collections.defaultdict(list)
    for index, (level, unit, _, _) in enumerate(signals):
        by_unit[(level, unit)].append(index)
        by_unit[(level, "(all)")].append(index)
        if unit.startswith("g_lane"):
            by_unit[(level, "g_lane[*]")].append(index)
    for number, key in enumerate(units):
        terms = " || ".join(f"changed[{index}]" for index in by_unit[key])
        lines.append(f"    if ({terms}) unit_cycles[{number}]++;")
    busy = []
    for entry in args.busy:
        target, _, expression = entry.partition("=")
        level, _, unit = target.partition(":")
        if (level, unit) not in by_unit or not expression:
            raise ActivityError(f"busy signal {entry}: no such unit")
        prefix = f"{root}.{level}." if level != "top" else f"{root}."
        terms = []
        for path in expression.split("+"):
            if "!=" in path:
                left, right = path.split("!=")
                terms.append(f"({prefix}{left} !== {prefix}{right})")
            elif path.startswith("!"):
                terms.append(f"({prefix}{path[1:]} === 1'b0)")
            else:
                terms.append(f"({prefix}{path} === 1'b1)")
        terms = " || ".join(terms)
        busy.append((level, unit, expression, terms, units.index((level, unit))))
    for number, (level, unit, expression, terms, unit_number) in enumerate(busy):
        unit_terms = " || ".join(f"changed[{index}]" for index in by_unit[(level, unit)])
        lines.append(f"    busy_now[{number}] = {terms};")
        lines.append(f"    if (busy_now[{number}]) busy_cycles[{number}]++;")
        lines.append(f"    if (({unit_terms}) && !busy_now[{number}] && !busy_before[{number}]) outside_cycles[{number}]++;")
    if busy:
        lines.append("    busy_before = busy_now;")
    lines.append("    changed = '0;")
    lines.append("  end")
    lines.append("")
    lines.append("  final begin")
    lines.append('    $display("ACTIVITY cycles %0d", cycles);')
    for number, (level, unit) in enumerate(units):
        lines.append(f'    $display("ACTIVITY unit {level} {unit} %0d", unit_cycles[{number}]);')
    for index, (level, unit, signal, _) in enumerate(signals):
        lines.append(f'    $display("ACTIVITY signal {level} {unit} {signal} %0d %0d", '
                     f"signal_cycles[{index}], idle_cycles[{index}]);")
    for index, (level, unit, path) in enumerate(macros):
        lines.append(f'    $display("ACTIVITY macro {level} {path} %0d %0d %0d", '
                     f"edges[{index}], accesses[{index}], writes[{index}]);")
    for number, (level, unit, expression, _, _) in enumerate(busy):
        lines.append(f'    $display("ACTIVITY busy {level} {unit} {expression} %0d %0d", '
                     f"busy_cycles[{number}], outside_cycles[{number}]);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append("bind sct_tb unit_activity u_unit_activity();")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"{args.output}: {len(signals)} registers in {len(units)} units, {len(macros)} macros")
    return 0


def report(args):
    text = args.log.read_text(errors="replace")
    if "BENCH PASS" not in text:
        raise ActivityError(f"{args.log}: the bench did not pass")
    found = re.search(r"^ACTIVITY cycles (\d+)$", text, re.M)
    if not found:
        raise ActivityError(f"{args.log}: no ACTIVITY lines")
    cycles = int(found.group(1))
    units = {}
    signals = []
    macros = []
    busy = []
    for line in text.splitlines():
        if not line.startswith("ACTIVITY ") or line.startswith("ACTIVITY cycles"):
            continue
        fields = line.split()
        if fields[1] == "unit" and len(fields) == 5:
            units[(fields[2], fields[3])] = int(fields[4])
        elif fields[1] == "signal" and len(fields) == 7:
            signals.append((fields[2], fields[3], fields[4], int(fields[5]), int(fields[6])))
        elif fields[1] == "busy" and len(fields) == 7:
            busy.append((fields[2], fields[3], fields[4], int(fields[5]), int(fields[6])))
        elif fields[1] == "macro" and len(fields) == 7:
            macros.append((fields[2], fields[3], int(fields[4]), int(fields[5]), int(fields[6])))
        else:
            raise ActivityError(f"{args.log}: cannot parse {line!r}")
    if not units or not macros:
        raise ActivityError(f"{args.log}: no unit or macro lines")

    out = [f"core cycles of the run: {cycles}", ""]
    out.append("unit activity: core cycles in which any register of the unit changes")
    out.append(f"{'level':8} {'unit':32} {'cycles':>8} {'active':>8}")
    for (level, unit), count in sorted(units.items()):
        out.append(f"{level:8} {unit:32} {count:8d} {100 * count / cycles:7.2f}%")
    out.append("")
    out.append("macros: clock edges, accesses and writes")
    out.append(f"{'level':8} {'macro':32} {'edges':>8} {'access':>8} {'writes':>8} {'used':>8}")
    for level, path, edges, accesses, writes in macros:
        out.append(f"{level:8} {path:32} {edges:8d} {accesses:8d} {writes:8d} {100 * accesses / max(edges, 1):7.2f}%")
    out.append("")
    out.append("busy signals: cycles high, and cycles in which the unit changes with the signal low then and a cycle before")
    out.append(f"{'level':8} {'unit':32} {'signal':48} {'busy':>8} {'share':>8} {'outside':>8}")
    for level, unit, expression, count, outside in busy:
        out.append(f"{level:8} {unit:32} {expression:48} {count:8d} {100 * count / cycles:7.2f}% {outside:8d}")
    out.append("")
    out.append("registers by cycles changed (cycles without an access of their macro, for the wrappers)")
    for level, unit, signal, count, idle in sorted(signals, key=lambda row: (row[0], -row[3])):
        idle_text = f" {idle:8d}" if signal.split(".")[-1].endswith("_fall") else ""
        out.append(f"{level:8} {signal:56} {count:8d} {100 * count / cycles:7.2f}%{idle_text}")
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.output:
        args.output.write_text(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate")
    make.add_argument("--top-registers", type=Path, required=True)
    make.add_argument("--partition-registers", type=Path, required=True)
    make.add_argument("--partitions", nargs="+", default=["u_part0", "u_part1", "u_part2", "u_part3"])
    make.add_argument("--rtl", type=Path, required=True, help="RTL folder, for the unpacked arrays")
    make.add_argument("--dut", default="sct_tb.dut")
    make.add_argument("--busy", nargs="*", default=[],
                      help="LEVEL:UNIT=TERM+TERM, whose OR marks the unit's busy cycles; a term is PATH, !PATH or PATH!=PATH")
    make.add_argument("--output", type=Path, required=True)
    read = commands.add_parser("report")
    read.add_argument("--log", type=Path, required=True)
    read.add_argument("--output", type=Path)
    args = parser.parse_args()
    try:
        return generate(args) if args.command == "generate" else report(args)
    except (OSError, ActivityError) as error:
        print(f"unit_activity: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
