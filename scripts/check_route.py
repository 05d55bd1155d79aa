#!/usr/bin/env python3
"""Fail a routed level on router DRC markers, antenna violations or negative slack
that signoff/pending does not list."""

import argparse
import fnmatch
import pathlib
import re
import sys


def pending_keys(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    return any(fnmatch.fnmatch(f"{level}:{check}", key) or fnmatch.fnmatch(f"{level}:{check}:x", key)
               for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    reports = pathlib.Path(args.build) / "reports"
    keys = pending_keys(pathlib.Path(args.pending))
    problems = []

    # timing and antennas from the routed level's own report
    summary_path = reports / "route_summary.txt"
    if not summary_path.exists():
        print(f"FAIL {args.level}: {summary_path} is missing")
        return 1
    summary = {}
    for line in summary_path.read_text().splitlines():
        parts = line.split()
        if len(parts) == 2:
            summary[parts[0]] = parts[1]
    for name in ("setup_wns_slow", "hold_wns_slow", "setup_wns_fast", "hold_wns_fast", "antenna_violations"):
        if name not in summary:
            problems.append(f"{name} missing from {summary_path}")
    for name in ("setup_wns_slow", "hold_wns_slow", "setup_wns_fast", "hold_wns_fast"):
        if name in summary:
            try:
                value = float(summary[name])
            except ValueError:
                problems.append(f"{name} unreadable: {summary[name]}")
                continue
            print(f"{args.level} {name} {value:+.3f} ns")
            if value < 0 and not listed(keys, args.level, "slack"):
                problems.append(f"{name} is {value:+.3f} ns and no pending row lists {args.level}:slack")
    clashes = [line.split()[1:] for line in summary_path.read_text().splitlines() if line.startswith("name_clashes")]
    if not clashes:
        problems.append(f"name_clashes missing from {summary_path}")
    elif clashes[0][0] != "0":
        problems.append(f"{clashes[0][0]} cells named like nets: {' '.join(clashes[0][1:])}")
    if summary.get("antenna_violations", "0") != "0":
        problems.append(f"{summary['antenna_violations']} antenna violations")

    # router markers of the full route and of the ECO's route, if it routed
    drc_paths = [reports / "5_route_drc.rpt"]
    eco_log = pathlib.Path(args.build) / "logs" / "6_eco.log"
    if not eco_log.exists():
        problems.append(f"{eco_log} is missing")
    else:
        eco_text = eco_log.read_text()
        rerouted = re.search(r"^eco: (\d+) nets to route again", eco_text, re.MULTILINE)
        if rerouted:
            print(f"{args.level} eco_rerouted_nets {rerouted.group(1)}")
            drc_paths.append(reports / "eco_route_drc.rpt")
        elif not re.search(r"^eco: nothing to repair", eco_text, re.MULTILINE):
            problems.append(f"{eco_log} has neither a repair nor its absence")
    for drc_path in drc_paths:
        if not drc_path.exists():
            problems.append(f"{drc_path} is missing")
            continue
        markers = len(re.findall(r"^\s*violation type", drc_path.read_text(), re.MULTILINE | re.IGNORECASE))
        print(f"{args.level} router_markers {drc_path.name} {markers}")
        if markers and not listed(keys, args.level, "routing"):
            problems.append(f"{markers} router DRC markers in {drc_path.name} and no pending row lists {args.level}:routing")

    for problem in problems:
        print(f"FAIL {args.level}: {problem}")
    if not problems:
        print(f"PASS {args.level}: routed with no unlisted miss")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
