#!/usr/bin/env python3
"""Run every locked run of the top's bench on revision 2 and on revision 3, trace the top's own
units, and compare the traces signal by signal (registers paired by name)."""
import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_MODELS = KIT / "sg13g2_sram/verilog"
TRACE_MODULE = Path("verif/trace/unit_trace.sv")
SKIP = [re.compile(r"clk"), re.compile(r"\.u_cell\.")]
RANGE = re.compile(r"\[\d+:\d+\]$")


def file_list(design, folder):
    files = ["+define+FUNCTIONAL", "+define+UNIT_DELAY="]
    files += [str(SRAM_MODELS / f"{macro}.v") for macro in design["macros"] if macro.startswith("RM_")]
    files.append(str(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    files += [f"-v {model}" for model in CELL_MODELS]
    files += [str(Path(path).resolve()) for path in design["files"] + design["bench"]["files"]]
    files.append(str(TRACE_MODULE.resolve()))
    path = folder / "files.f"
    path.write_text("\n".join(files) + "\n")
    return path


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+", " ").strip()).strip("_")


def simulate(simulate_command, files, top, plusargs, trace, log, period):
    arguments = simulate_command.split() + ["rtl", str(files), top] + plusargs.split()
    arguments += [f"+trace={trace}", f"+period_ns={period}"]
    with open(log, "w") as out:
        run = subprocess.run(arguments, stdout=out, stderr=subprocess.STDOUT)
    lines = Path(log).read_text().splitlines()
    return run.returncode == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"


def declared(path):
    names = collections.defaultdict(list)
    stack = []
    with open(path) as trace:
        for line in trace:
            if line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                parts = line.split()
                names[parts[3]].append(".".join(stack[2:] + [parts[4]]))
            elif line.startswith("$enddefinitions"):
                return names
    raise ValueError(f"{path}: no end of definitions")


def parse(path, keep=(), replace=None):
    # Each signal's changes are settled to the last value at each time, since zero-delay
    # steps are no register changes, and hashed; only the kept signals are listed.
    names = declared(path)
    kept = {code for code, aliases in names.items() if any(name in keep for name in aliases)}
    state = {code: [None, None, None, hashlib.blake2b(digest_size=16), []] for code in names}

    def commit(code, entry):
        if entry[1] != entry[2]:
            entry[3].update(f"{entry[0]}:{entry[1]};".encode())
            entry[2] = entry[1]
            if code in kept:
                entry[4].append((entry[0], entry[1]))

    time = 0
    with open(path) as trace:
        for line in trace:
            if line.startswith("$enddefinitions"):
                break
        for line in trace:
            kind = line[0]
            if kind == "#":
                time = int(line[1:])
                continue
            if kind in "01xzXZ":
                code = line[1:].strip()
                value = kind
            elif kind in "bB":
                value, code = line[1:].split()
                value = value.lstrip("0") or "0"
            elif kind in "rR$" or not line.strip():
                continue
            else:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
            if replace:
                value = replace.get(value, value)
            entry = state.get(code)
            if entry is None:
                raise ValueError(f"{path}: change of an undeclared signal {code}")
            if entry[0] is not None and entry[0] != time:
                commit(code, entry)
            entry[0] = time
            entry[1] = value
    for code, entry in state.items():
        if entry[0] is not None:
            commit(code, entry)
    digests = {}
    lists = {}
    for code, aliases in names.items():
        for name in aliases:
            digests[name] = state[code][3].hexdigest()
            if code in kept:
                lists[name] = state[code][4]
    return digests, lists, time


def values_at(sequence, times):
    values = []
    index = 0
    value = "x"
    for time in times:
        while index < len(sequence) and sequence[index][0] <= time:
            value = sequence[index][1]
            index += 1
        values.append(value)
    return values


def compare(reference_path, revised_path, held, ids):
    revised_names = [name for aliases in declared(revised_path).values() for name in aliases]
    by_base = {RANGE.sub("", name): name for name in revised_names}
    held_names = {}
    problems = []
    for register, flag in held.items():
        if register not in by_base or flag not in by_base:
            problems.append(f"held register {register} or its flag {flag} not in the trace")
            continue
        held_names[by_base[register]] = by_base[flag]
    enable_names = sorted(name for name in revised_names
                          if name.endswith(".unit_enable") or re.search(r"\.g_in\[\d\]\.u_gate\.enable$", name))
    keep = set(held_names) | set(held_names.values()) | set(enable_names)
    reference, reference_lists, reference_end = parse(reference_path, keep, ids)
    revised, revised_lists, revised_end = parse(revised_path, keep)
    if reference_end != revised_end:
        problems.append(f"the runs end at {reference_end} and {revised_end}")
    shared = sorted(name for name in reference if name in revised and name not in held_names
                    and not any(pattern.search(name) for pattern in SKIP))
    differing = [name for name in shared if reference[name] != revised[name]]
    if differing:
        _, old_lists, _ = parse(reference_path, set(differing[:20]), ids)
        _, new_lists, _ = parse(revised_path, set(differing[:20]))
        for name in differing[:20]:
            first = next((a, b) for a, b in zip(old_lists[name] + [None], new_lists[name] + [None]) if a != b)
            problems.append(f"{name} differs from {first[0]} (revision 2) against {first[1]}")
        if len(differing) > 20:
            problems.append(f"and {len(differing) - 20} more signals differ")
    held_report = []
    for name, flag in sorted(held_names.items()):
        old = reference_lists[name]
        new = revised_lists[name]
        qualifier = revised_lists[flag]
        times = sorted({time for time, _ in old + new + qualifier})
        rows = zip(times, values_at(old, times), values_at(new, times), values_at(qualifier, times))
        apart = [time for time, a, b, q in rows if a != b and q == "1"]
        if apart:
            problems.append(f"{name} differs at {apart[0]} while {flag} is set")
        held_report.append(f"{name}: equal wherever {flag} is set")
    enables = {}
    for name in enable_names:
        high = 0
        previous = None
        for time, value in revised_lists[name] + [(revised_end, None)]:
            if previous and previous[1] == "1":
                high += time - previous[0]
            previous = (time, value)
        enables[name] = high / revised_end if revised_end else 0.0
    return len(shared), problems, held_report, enables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="design description of revision 2")
    parser.add_argument("--revised", required=True, help="design description of revision 3")
    parser.add_argument("--held", required=True, help="held registers and their flags")
    parser.add_argument("--ids", default="0x53435402:0x53435403", help="the two revisions' ID, the one difference")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command that runs a file list with a top module")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", help="run only runs whose name contains this")
    parser.add_argument("--keep", action="store_true", help="keep the traces")
    args = parser.parse_args()

    old_id, new_id = (int(text, 0) for text in args.ids.split(":"))
    ids = {format(old_id, "b"): format(new_id, "b")}
    held = {}
    for line in Path(args.held).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            register, flag = line.split()
            held[register] = flag

    work = Path(args.work).resolve()
    levels = {}
    for label, description in (("rev2", args.reference), ("rev3", args.revised)):
        design = json.loads(Path(description).read_text())
        folder = work / label
        folder.mkdir(parents=True, exist_ok=True)
        period = design["clocks"][0]["period_ns"]
        levels[label] = (file_list(design, folder), design["bench"]["top"], folder, period)
    runs = json.loads(Path(args.revised).read_text())["bench"]["plusargs"]
    if args.only:
        runs = [plusargs for plusargs in runs if args.only in run_name(plusargs)]

    def one(plusargs):
        name = run_name(plusargs)
        traces = {}
        for label, (files, top, folder, period) in levels.items():
            trace = folder / f"{name}.vcd"
            if not simulate(args.simulate, files, top, plusargs, trace, folder / f"{name}.log", period):
                return name, [f"{label} run failed, see {folder / (name + '.log')}"], [], {}, 0
            if not trace.exists():
                return name, [f"{label} wrote no trace"], [], {}, 0
            traces[label] = trace
        try:
            count, problems, held_report, enables = compare(traces["rev2"], traces["rev3"], held, ids)
        except ValueError as error:
            return name, [str(error)], [], {}, 0
        if not args.keep:
            for trace in traces.values():
                trace.unlink()
        return name, problems, held_report, enables, count

    failed = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, problems, held_report, enables, count in pool.map(one, runs):
            verdict = "pass" if not problems else "FAIL"
            failed += bool(problems)
            print(f"{name}: {verdict}, {count} signals equal" if not problems else f"{name}: FAIL")
            for problem in problems[:20]:
                print(f"  {problem}")
            for line in held_report:
                print(f"  {line}")
            for enable, share in enables.items():
                print(f"  {enable} high in {100 * share:.2f}% of the run")
    print(f"traces of the top's units against revision 2: {len(runs) - failed} of {len(runs)} runs pass")
    return 1 if failed or not runs else 0


if __name__ == "__main__":
    sys.exit(main())
