#!/usr/bin/env python3
"""Build the kit update from the installed kit: the don't-use list of banned
cells, found by function and drive in the standard-cell Liberty, and the
extraction and estimate rules with Metal1 to Metal5 capacitance raised."""

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

CORNER_LIBS = {
    "slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
    "typ": "sg13g2_stdcell_typ_1p20V_25C.lib",
    "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib",
}

# sign-off's RC per corner: the kit's nominal rules, with all capacitance
# scaled for the max and min corners (as flow/report_route.tcl does too)
CORNER_RC = {"slow": ("max", 1.12), "typ": ("nom", 1.0), "fast": ("min", 0.88)}

SCALED_LAYERS = range(1, 6)
DELAY_RATIO = 2.0


def liberty_groups(text):
    """Nested groups as (kind, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:([\w.]+)\s*\(([^)]*)\)\s*\{|([\w.]+)\s*:\s*("[^"]*"|[^;]*);|([\w.]+)\s*\(([^)]*)\)\s*;|(\}))')
    root = ("library_file", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty near: {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1][2][match.group(5)] = match.group(6).strip()
        else:
            stack.pop()
    return root


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def first_value(group):
    rows = re.findall(r'"([^"]*)"', group[2].get("values", ""))
    return float(rows[0].split(",")[0]) if rows else None


def read_cells(path):
    library = children(liberty_groups(path.read_text()), "library")[0]
    cells = {}
    for cell in children(library, "cell"):
        pins = children(cell, "pin")
        inputs = [pin[1] for pin in pins if pin[2].get("direction") == "input"]
        outputs = [pin for pin in pins if pin[2].get("direction") == "output"]
        state = children(cell, "ff") or children(cell, "latch") or children(cell, "statetable")
        delays = []
        for pin in outputs:
            for arc in children(pin, "timing"):
                for kind in ("cell_rise", "cell_fall"):
                    delays += [first_value(table) for table in children(arc, kind)]
        delays = [delay for delay in delays if delay is not None]
        cells[cell[1]] = {
            "inputs": inputs,
            "outputs": outputs,
            "sequential": bool(state) or bool(cell[2].get("clock_gating_integrated_cell")),
            "attributes": cell[2],
            "footprint": cell[2].get("cell_footprint", ""),
            "clock_marker": {key: value for key, value in cell[2].items()
                             if key in ("is_clock_cell", "user_function_class", "is_clock_isolation_cell")},
            "pin_clock_marker": [pin[1] for pin in pins if pin[2].get("is_clock_cell")],
            "intrinsic_ns": sum(delays) / len(delays) if delays else None,
        }
    return cells


def function_kind(cell):
    """buffer (Y = A) or inverter (Y = !A) for a one-input, one-output cell."""
    if cell["sequential"] or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return None
    output = cell["outputs"][0][2]
    if "three_state" in output:
        return None
    function = re.sub(r"[\s()]", "", output.get("function", ""))
    name = cell["inputs"][0]
    if function == name:
        return "buffer"
    if function in (f"!{name}", f"{name}'"):
        return "inverter"
    return None


def drive(cell):
    return float(cell["outputs"][0][2]["max_capacitance"])


def classify(cells):
    """Each banned cell with the reason it matches."""
    kinds = {name: function_kind(cell) for name, cell in cells.items()}
    buffers = [name for name, kind in kinds.items() if kind == "buffer"]
    inverters = [name for name, kind in kinds.items() if kind == "inverter"]

    # delay cells: a buffer function far slower than the fastest buffer of its drive
    fastest = {}
    for name in buffers:
        key = drive(cells[name])
        fastest[key] = min(fastest.get(key, float("inf")), cells[name]["intrinsic_ns"])
    delay_cells = {}
    for name in buffers:
        reference = fastest[drive(cells[name])]
        ratio = cells[name]["intrinsic_ns"] / reference
        if ratio > DELAY_RATIO:
            delay_cells[name] = ratio
    plain_buffers = [name for name in buffers if name not in delay_cells]

    banned = {}
    for group, members in (("buffer", plain_buffers), ("inverter", inverters)):
        weakest = min(drive(cells[name]) for name in members)
        for name in members:
            if drive(cells[name]) == weakest:
                banned[name] = (f"{group}, Y = {'' if group == 'buffer' else '!'}{cells[name]['inputs'][0]}, "
                                f"output max_capacitance {weakest:g} pF, the weakest of {len(members)} {group}s")
    for name, ratio in delay_cells.items():
        banned[name] = (f"delay cell, Y = {cells[name]['inputs'][0]}, intrinsic delay "
                        f"{cells[name]['intrinsic_ns']:.3f} ns, {ratio:.1f} times the fastest buffer of its drive "
                        f"({drive(cells[name]):g} pF), footprint {cells[name]['footprint']}")
    clock_cells = [name for name, cell in cells.items() if cell["clock_marker"] or cell["pin_clock_marker"]]
    for name in clock_cells:
        kind = kinds.get(name)
        if kind:
            members = plain_buffers if kind == "buffer" else inverters
            weakest = min(drive(cells[other]) for other in members if other in clock_cells)
            if drive(cells[name]) == weakest:
                banned[name] = f"clock {kind}, marked {cells[name]['clock_marker']}, the weakest clock {kind}"
    # each banned cell's swap: the next drive up of its function, and for a
    # delay cell the weakest buffer left
    replacements = {}
    for members in (plain_buffers, inverters):
        allowed = sorted((name for name in members if name not in banned), key=lambda name: drive(cells[name]))
        for name in members:
            if name in banned:
                replacements[name] = next(other for other in allowed if drive(cells[other]) > drive(cells[name]))
    # the next drive up of every cell left, for repairs of the update's own
    stronger = {}
    for members in (plain_buffers, inverters):
        allowed = sorted((name for name in members if name not in banned), key=lambda name: drive(cells[name]))
        stronger.update(zip(allowed, allowed[1:]))
    weakest_buffer = min((name for name in plain_buffers if name not in banned), key=lambda name: drive(cells[name]))
    replacements.update({name: weakest_buffer for name in delay_cells})
    return banned, replacements, stronger, {"buffers": plain_buffers, "inverters": inverters, "delay": sorted(delay_cells),
                    "clock": clock_cells, "reference_ns": fastest}


def scale_rules(text, factor, layers):
    """Capacitance of wires on the given routing levels times factor."""
    lines = text.splitlines(keepends=True)
    result = []
    layer, resistance_table, scaled = None, False, 0
    for line in lines:
        header = re.match(r"Metal (\d+) (\w+)", line)
        if header:
            layer = int(header.group(1))
            resistance_table = header.group(2).startswith("RES")
        fields = line.split()
        if (layer is not None and not resistance_table and len(fields) == 4
                and all(re.fullmatch(r"[-+.\deE]+", field) for field in fields)):
            separation, coupling, fringe, resistance = fields
            factor_here = factor * (layers.get(layer, 1.0))
            line = f"{separation} {float(coupling) * factor_here:.6g} {float(fringe) * factor_here:.6g} {resistance}\n"
            scaled += 1
        result.append(line)
    return "".join(result), scaled


def scale_layer_rc(text, factor):
    result = []
    for line in text.splitlines(keepends=True):
        layer = re.search(r"set_layer_rc\s+-layer\s+Metal(\d)\b", line)
        wire = line.lstrip().startswith("set_wire_rc")
        if (layer and int(layer.group(1)) in SCALED_LAYERS) or wire:
            line = re.sub(r"(-capacitance\s+)(\S+)",
                          lambda match: f"{match.group(1)}{float(match.group(2)) * factor:.6g}", line)
        result.append(line)
    return "".join(result)


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
    parser.add_argument("--lib-dir", type=Path, default=kit / "lib")
    parser.add_argument("--rules", type=Path, default=pdk / "libs.tech/librelane/openrcx/IHP_rcx_patterns.rules")
    parser.add_argument("--flow-rules", type=Path, default=kit / "rcx_patterns.rules")
    parser.add_argument("--set-rc", type=Path, default=kit / "setRC.tcl")
    parser.add_argument("--capacitance", type=float, default=1.10)
    parser.add_argument("--out", type=Path, default=Path("build/kit_update"))
    args = parser.parse_args()

    report = []
    found = {}
    swaps = {}
    for corner, file in CORNER_LIBS.items():
        path = args.lib_dir / file
        if not path.exists():
            sys.exit(f"kit_update: no Liberty {path}")
        cells = read_cells(path)
        banned, replacements, stronger, groups = classify(cells)
        found[corner] = banned
        swaps[corner] = replacements
        report.append(f"{corner}: {path}, {len(cells)} cells")
        report.append(f"  buffers {' '.join(sorted(groups['buffers'], key=lambda n: drive(cells[n])))}")
        report.append(f"  inverters {' '.join(sorted(groups['inverters'], key=lambda n: drive(cells[n])))}")
        report.append(f"  delay cells {' '.join(groups['delay'])}")
        report.append(f"  clock cells {' '.join(groups['clock']) or 'none (no is_clock_cell or user_function_class)'}")
        report.append("  fastest buffer by drive " + ", ".join(f"{key:g} pF {value:.3f} ns"
                                                           for key, value in sorted(groups["reference_ns"].items())))
    names = [sorted(banned) for banned in found.values()]
    if any(other != names[0] for other in names) or any(other != swaps["slow"] for other in swaps.values()):
        sys.exit("kit_update: the corners disagree on the banned cells: " + "; ".join(map(str, names)))

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "dont_use.txt").write_text("".join(f"{name}\n" for name in names[0]))
    (args.out / "stronger.txt").write_text("".join(f"{name} {other}\n" for name, other in sorted(stronger.items())))
    (args.out / "replace.txt").write_text("".join(f"{name} {other}\n" for name, other in sorted(swaps["slow"].items())))
    report.append("")
    report.append("banned cells, with the slow corner's figures")
    report += [f"  {name}: {reason}, swapped to {swaps['slow'][name]}" for name, reason in sorted(found["slow"].items())]

    # extraction rules, one file for each sign-off corner
    if digest(args.rules) != digest(args.flow_rules):
        report.append(f"note: {args.flow_rules} differs from {args.rules}; the latter is scaled")
    text = args.rules.read_text()
    layers = {layer: args.capacitance for layer in SCALED_LAYERS}
    report.append("")
    report.append(f"extraction rules from {args.rules}, capacitance of wires on Metal1 to Metal5 times {args.capacitance:g}")
    for corner, (rc, spread) in CORNER_RC.items():
        scaled, count = scale_rules(text, spread, layers)
        target = args.out / f"rcx_patterns.{rc}.rules"
        target.write_text(scaled)
        report.append(f"  {corner}: {target}, {count} rows, every capacitance times {spread:g}")

    target = args.out / "setRC.tcl"
    target.write_text(scale_layer_rc(args.set_rc.read_text(), args.capacitance))
    report.append(f"estimate rules: {target}, Metal1 to Metal5 and set_wire_rc capacitance times {args.capacitance:g}")

    (args.out / "kit_update.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
