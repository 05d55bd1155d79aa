#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^([\w.\[\]]+): (PASS|FAIL|TIMEOUT|ERROR|UNKNOWN)\b")
TOTAL = re.compile(r"^(\d+) of (\d+) passed\b")


def main():
    parser = argparse.ArgumentParser(description="a proof summary passes when every part passed or is listed open")
    parser.add_argument("summary")
    parser.add_argument("--target", required=True)
    parser.add_argument("--open", required=True, help="rows of TARGET PART reason")
    args = parser.parse_args()

    listed = {}
    for number, row in enumerate(Path(args.open).read_text().splitlines(), 1):
        if not row.strip() or row.startswith("#"):
            continue
        fields = row.split(None, 2)
        if len(fields) < 3:
            print(f"FAIL {args.open}:{number}: a row needs a target, a part and a reason")
            return 1
        if fields[0] == args.target:
            listed[fields[1]] = fields[2]

    parts = {}
    totals = 0
    for row in Path(args.summary).read_text().splitlines():
        found = LINE.match(row)
        if found:
            parts[found.group(1)] = found.group(2)
        elif TOTAL.match(row):
            totals += 1
        elif row.strip():
            print(f"FAIL {args.summary}: unparsed line: {row}")
            return 1
    if not parts or totals != 1:
        print(f"FAIL {args.summary}: no result lines or no total")
        return 1

    failures = 0
    for part, verdict in parts.items():
        if verdict == "PASS" and part in listed:
            # an undecided part can pass on a faster run, so this is a note
            print(f"note: {part} passed but is listed open; its row in {args.open} can be removed")
        elif verdict != "PASS" and part in listed:
            print(f"open {part}: {verdict}, listed: {listed[part]}")
        elif verdict != "PASS":
            print(f"FAIL {part}: {verdict}")
            failures += 1
    for part in listed:
        if part not in parts:
            print(f"FAIL {part} is listed open but has no result")
            failures += 1
    if failures:
        return 1
    print(f"{args.target}: {sum(v == 'PASS' for v in parts.values())} passed, {len(listed)} listed open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
