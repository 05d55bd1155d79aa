#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

TABLE_NAME = "signoff-figures"
COLUMNS = {
    "static IR drop": ("ir_drop_pct", re.compile(r"^(\d+\.(\d+))%$"), "%"),
    "power on the workload": ("power_mw", re.compile(r"^(\d+\.(\d+)) mW$"), " mW"),
}


class Unreadable(Exception):
    pass


def read_table(path):
    """rows of the list-table named signoff-figures, as lists of cells"""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: no notes ({error.strerror})")
    starts = []
    for index, line in enumerate(lines):
        if line.startswith(".. list-table::"):
            options = {}
            position = index + 1
            while position < len(lines) and re.match(r"^   :\w[\w-]*:", lines[position]):
                key, _, value = lines[position].strip()[1:].partition(":")
                options[key] = value.strip()
                position += 1
            if options.get("name") == TABLE_NAME:
                starts.append((index, position, options))
    if len(starts) != 1:
        raise Unreadable(f"{path}: {len(starts)} list-tables named {TABLE_NAME}, not one")
    start, position, options = starts[0]
    if options.get("header-rows") != "1":
        raise Unreadable(f"{path}:{start + 1}: the table {TABLE_NAME} must have one header row")

    rows = []
    for number in range(position, len(lines)):
        line = lines[number]
        if not line.strip():
            continue
        if not line.startswith(" "):
            break
        row = re.match(r"^   \* - (.*)$", line)
        cell = re.match(r"^     - (.*)$", line)
        more = re.match(r"^       (\S.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif more and rows:
            rows[-1][-1] += " " + more.group(1).strip()
        else:
            raise Unreadable(f"{path}:{number + 1}: unparsed line in the table {TABLE_NAME}: {line.strip()}")
    if len(rows) < 2:
        raise Unreadable(f"{path}: the table {TABLE_NAME} has no rows")
    header = rows[0]
    for row in rows[1:]:
        if len(row) != len(header):
            raise Unreadable(f"{path}: row {row[0]} of {TABLE_NAME} has {len(row)} cells for {len(header)} columns")
    return header, rows[1:]


def main():
    parser = argparse.ArgumentParser(description="the notes' sign-off figures against the sign-off reports")
    parser.add_argument("notes")
    parser.add_argument("--reports", default="build/signoff", help="folder of build/signoff/NAME/report.json")
    parser.add_argument("--level", nargs="+", required=True, help="sign-off configurations that the notes must give")
    parser.add_argument("--released", help="record of a release run, which gives the figures of --released-level")
    parser.add_argument("--released-level", nargs="+", default=[], help="configurations held to the release record")
    args = parser.parse_args()
    if bool(args.released) != bool(args.released_level):
        print("FAIL --released and --released-level go together")
        return 1
    released = {}
    if args.released:
        try:
            released = json.loads(Path(args.released).read_text())["levels"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL {args.released}: unreadable release record ({error})")
            return 1
    checked = args.level + args.released_level

    try:
        header, rows = read_table(args.notes)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1
    missing = [name for name in ["configuration"] + list(COLUMNS) if name not in header]
    if missing:
        print(f"FAIL {args.notes}: the table {TABLE_NAME} has no column {', '.join(missing)}")
        return 1

    failures = []
    seen = []
    for row in rows:
        cells = dict(zip(header, row))
        match = re.match(r"^``(\w+)``$", cells["configuration"])
        if not match:
            failures.append(f"unreadable configuration {cells['configuration']!r}")
            continue
        level = match.group(1)
        if level in seen:
            failures.append(f"{level}: given twice")
            continue
        seen.append(level)
        if level not in checked:
            failures.append(f"{level}: in the notes but not checked")
            continue

        if level in args.released_level:
            report = Path(args.released)
            figures = released.get(level, {}).get("figures")
            if not isinstance(figures, dict):
                failures.append(f"{level}: no figures in the release record {report}")
                continue
        else:
            report = Path(args.reports) / level / "report.json"
            try:
                data = json.loads(report.read_text())
                figures = data["figures"]
                if data.get("name") != level:
                    raise ValueError(f"report of {data.get('name')}")
            except OSError as error:
                failures.append(f"{level}: no sign-off report {report} ({error.strerror})")
                continue
            except (ValueError, KeyError, TypeError) as error:
                failures.append(f"{level}: unreadable sign-off report {report} ({error})")
                continue

        for column, (key, pattern, unit) in COLUMNS.items():
            text = cells[column]
            found = pattern.match(text)
            if not found:
                failures.append(f"{level}: {column} {text!r} is not a figure")
                continue
            if not isinstance(figures.get(key), (int, float)) or not math.isfinite(figures[key]):
                failures.append(f"{level}: {report} has no figure {key}")
                continue
            # a figure stands rounded to the digits printed, so half of its last digit is the tolerance
            value = float(found.group(1))
            tolerance = 0.5 * 10 ** -len(found.group(2)) + 1e-9
            measured = figures[key]
            line = f"{level}: {column} {text} against {key} {measured:.6g} in {report}"
            if abs(value - measured) > tolerance:
                failures.append(f"{line}: stale, the report rounds to "
                                f"{measured:.{len(found.group(2))}f}{unit}")
            else:
                print(f"pass {line}")

    for level in checked:
        if level not in seen:
            failures.append(f"{level}: no row in the table {TABLE_NAME}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"sign-off figures of the notes: {len(failures)} failures")
        return 1
    print(f"sign-off figures of the notes: {len(seen)} configurations equal to their reports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
