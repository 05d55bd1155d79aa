#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def read_report(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: no report ({error.strerror})")
    figures = {"clock": {}, "nominal": {}, "late": {}, "early": {}, "slew": {}, "paths": {}, "scan_en": {}}
    for line in text.splitlines():
        words = line.split()
        if not words or line[0].isspace():
            continue
        key = words[0]
        try:
            if key == "flat" and len(words) == 6:
                figures["corner"] = words[3]
                figures["mode"] = words[5]
            elif key == "sdc" and len(words) == 2:
                figures["sdc"] = words[1]
            elif key == "input" and len(words) == 3:
                figures.setdefault("inputs", []).append((words[1], words[2]))
            elif key in ("setup_wns", "hold_wns", "setup_tns", "hold_tns") and len(words) == 2:
                figures[key] = float(words[1])
            elif key == "unconstrained_endpoints" and len(words) == 2:
                figures[key] = int(words[1])
            elif key == "clock" and len(words) >= 4 and len(words) % 2 == 0:
                values = dict(zip(words[2::2], words[3::2]))
                figures["clock"][words[1]] = {name: float(value) for name, value in values.items()}
            elif key == "clock_nominal" and len(words) == 8:
                figures["nominal"][words[1]] = float(words[7])
            elif key in ("clock_late", "clock_early") and len(words) == 4:
                figures[key[6:]].setdefault(words[1], []).append((float(words[2]), words[3]))
            elif key == "clock_slew" and len(words) == 4:
                figures["slew"][words[1]] = (float(words[2]), words[3])
            elif key in ("path_setup", "path_hold") and len(words) == 4:
                figures["paths"].setdefault(key[5:], []).append((float(words[1]), words[2], words[3]))
            elif key in ("scan_en_setup", "scan_en_hold") and len(words) == 7 and words[1::2] == ["reached", "timed", "worst"]:
                worst = None if words[6] == "none" else float(words[6])
                figures["scan_en"][key[8:]] = {"reached": int(words[2]), "timed": int(words[4]), "worst": worst}
            elif key in ("scan_en_path_setup", "scan_en_path_hold") and len(words) == 3:
                figures["scan_en"].setdefault(key[13:] + "_paths", []).append((float(words[1]), words[2]))
        except ValueError:
            raise Unreadable(f"{path}: unreadable line: {line.strip()}")
    for key in ("corner", "mode", "sdc", "setup_wns", "hold_wns", "unconstrained_endpoints"):
        if key not in figures:
            raise Unreadable(f"{path}: no {key} line")
    return figures


def sdc_files(path):
    # the constraints source their neighbours by a path relative to themselves
    files = [Path(path)]
    for file in files:
        if not file.is_file():
            raise Unreadable(f"constraints {file} not found")
        for line in file.read_text().splitlines():
            if re.match(r"\s*source\b", line):
                names = re.findall(r"([\w.]+\.sdc)\b", line)
                for name in names:
                    neighbour = file.parent / name
                    if neighbour not in files:
                        files.append(neighbour)
    return files


def clock_slew_limit(sdc):
    limits = []
    files = sdc_files(sdc)
    for file in files:
        for line in file.read_text().splitlines():
            line = line.split("#")[0]
            if not re.match(r"\s*set_max_transition\b", line):
                continue
            words = line.split()[1:]
            if "-data_path" in words:
                continue
            if "-clock_path" not in words and not re.search(r"current_design|get_clocks|all_clocks", line):
                continue
            values = [word for word in words if not word.startswith(("-", "["))]
            try:
                limits.append(float(values[0]))
            except (IndexError, ValueError):
                raise Unreadable(f"{file}: slew limit not a plain number: {line.strip()}")
    return (min(limits) if limits else None), files


def main():
    parser = argparse.ArgumentParser(description="limits on the flat timing reports of the hierarchy")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--clock", default="core_clk", help="clock held to the tree limits")
    parser.add_argument("--max-insertion", type=float, default=5.1, help="ns, from the clock port to any sink")
    parser.add_argument("--max-skew", type=float, default=0.7, help="ns, between any two sinks")
    parser.add_argument("--min-slack", type=float, default=0.0, help="ns, setup and hold")
    parser.add_argument("--pending", default="signoff/pending", help="open items, one key a row")
    parser.add_argument("--level", help="the top's build folder name, for open items of one level")
    parser.add_argument("--scan-mode", default="capture",
                        help="mode that leaves scan_en free, in which it must be timed to every check it reaches")
    args = parser.parse_args()

    # a miss that stands in the open items, as flat:MODE:CORNER_KIND or, for
    # one level, flat-LEVEL:MODE:CORNER_KIND, is named but not counted
    listed = set()
    pending = pathlib.Path(args.pending)
    if pending.exists():
        for line in pending.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                listed.add(line.split()[0])

    failures = []
    open_items = 0
    notes = set()
    for path in args.reports:
        try:
            figures = read_report(path)
            if args.clock not in figures["clock"]:
                raise Unreadable(f"{path}: no clock line for {args.clock}")
            tree = figures["clock"][args.clock]
            for name in ("sinks", "insertion_min", "insertion_max", "skew"):
                if name not in tree:
                    raise Unreadable(f"{path}: no {name} on the clock line of {args.clock}")
            if tree["sinks"] == 0:
                raise Unreadable(f"{path}: {args.clock} reaches no register")
            if figures["mode"] == args.scan_mode:
                for kind in ("setup", "hold"):
                    if kind not in figures["scan_en"]:
                        raise Unreadable(f"{path}: no scan_en_{kind} line")
                    if figures["scan_en"][kind]["reached"] == 0:
                        raise Unreadable(f"{path}: scan_en reaches no check")
            limit, files = clock_slew_limit(figures["sdc"])
        except Unreadable as error:
            print(f"FAIL {error}")
            failures.append(str(error))
            continue

        label = f"{figures['corner']} {figures['mode']}"
        slowest = max(figures["slew"].values(), default=None)
        slew_text = "no clock slew figure" if slowest is None else f"worst clock slew {slowest[0]:.3f}"
        if limit is None:
            slew_text += " (no limit in the constraints)"
        else:
            slew_text += f" (limit {limit:.3f})"
        nominal = figures["nominal"].get(args.clock)
        nominal_text = "" if nominal is None else f" (nominal {nominal:.3f})"
        print(f"{label}: setup {figures['setup_wns']:.3f}, hold {figures['hold_wns']:.3f}, "
              f"{args.clock} insertion {tree['insertion_min']:.3f} to {tree['insertion_max']:.3f}, "
              f"skew {tree['skew']:.3f}{nominal_text}, {slew_text}, "
              f"unconstrained endpoints {figures['unconstrained_endpoints']} (ns)")
        if limit is None:
            notes.add(f"{' and '.join(str(file) for file in files)} set no slew limit on clock paths, "
                      "so clock slew is reported but not checked")
        netlists = [(name, date) for name, date in figures.get("inputs", []) if name.endswith(".v")]
        if len(netlists) == 2 and netlists[1][1] > netlists[0][1]:
            notes.add(f"the partition's netlist ({netlists[1][1]}) is newer than the top's ({netlists[0][1]}), "
                      "so the top was laid out around an earlier partition")

        found = []
        for kind in ("setup", "hold"):
            slack = figures[f"{kind}_wns"]
            if slack < args.min_slack:
                worst = figures["paths"].get(kind, [])
                where = f", {worst[0][1]} to {worst[0][2]}" if worst else ""
                found.append((kind, f"{kind} slack {slack:.3f} below {args.min_slack:.3f}{where}"))
        if figures["mode"] == args.scan_mode:
            for kind in ("setup", "hold"):
                scan = figures["scan_en"][kind]
                worst_path = figures["scan_en"].get(f"{kind}_paths", [])
                where = f" at {worst_path[0][1]}" if worst_path else ""
                worst_text = "none" if scan["worst"] is None else f"{scan['worst']:.3f}"
                print(f"{label}: scan_en {kind} {worst_text}{where}, "
                      f"{scan['timed']} of {scan['reached']} checks timed")
                if scan["timed"] < scan["reached"]:
                    found.append((f"scan_en_{kind}", f"scan_en {kind} timed at {scan['timed']} of "
                                  f"the {scan['reached']} checks it reaches"))
                elif scan["worst"] < args.min_slack:
                    found.append((f"scan_en_{kind}", f"scan_en {kind} slack {scan['worst']:.3f} below "
                                  f"{args.min_slack:.3f}{where}"))
        latest = figures["late"].get(args.clock, [])
        earliest = figures["early"].get(args.clock, [])
        if tree["insertion_max"] > args.max_insertion:
            where = f", latest {latest[0][1]}" if latest else ""
            found.append(("insertion", f"{args.clock} insertion {tree['insertion_max']:.3f} over {args.max_insertion:.3f}{where}"))
        if tree["skew"] > args.max_skew:
            where = ""
            if latest and earliest:
                where = (f", latest {latest[0][1]} at {latest[0][0]:.3f}, "
                         f"earliest {earliest[0][1]} at {earliest[0][0]:.3f}")
            found.append(("skew", f"{args.clock} skew {tree['skew']:.3f} over {args.max_skew:.3f}{where}"))
        if limit is not None:
            if not figures["slew"]:
                found.append(("slew", "no clock slew figure against the constraints' limit"))
            for clock, (slew, pin) in sorted(figures["slew"].items()):
                if slew > limit:
                    found.append(("slew", f"{clock} slew {slew:.3f} over {limit:.3f} at {pin}"))
        for kind, item in found:
            keys = [f"flat:{figures['mode']}:{figures['corner']}_{kind}"]
            if args.level:
                keys.append(f"flat-{args.level}:{figures['mode']}:{figures['corner']}_{kind}")
            key = next((key for key in keys if key in listed), None)
            if key:
                print(f"LISTED {label}: {item} ({key} in {args.pending})")
                open_items += 1
                continue
            print(f"FAIL {label}: {item}")
            failures.append(f"{label}: {item}")

    for note in sorted(notes):
        print(f"note: {note}")
    if failures:
        print(f"flat timing: {len(failures)} failures")
        return 1
    print(f"flat timing: {len(args.reports)} reports within the limits but for {open_items} listed misses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
