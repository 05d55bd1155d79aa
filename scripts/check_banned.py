#!/usr/bin/env python3
"""Count the instances of banned cells in each level's final DEF."""

import argparse
import collections
import re
import sys
from pathlib import Path


def banned_cells(path):
    names = path.read_text().split()
    if not names:
        raise ValueError(f"{path} names no cell")
    return set(names)


def masters(path):
    """Instance count by master in the DEF's COMPONENTS section."""
    counts = collections.Counter()
    declared = None
    inside = False
    with path.open() as handle:
        for line in handle:
            if not inside:
                found = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                    inside = True
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if found:
                counts[found.group(2)] += 1
    if declared is None or sum(counts.values()) != declared:
        raise ValueError(f"{path}: read {sum(counts.values())} components against {declared} declared")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dont-use", type=Path, required=True)
    parser.add_argument("levels", nargs="+", help="LEVEL:DEF")
    args = parser.parse_args()

    try:
        banned = banned_cells(args.dont_use)
    except (OSError, ValueError) as error:
        print(f"check_banned: {error}")
        return 1
    failed = False
    for entry in args.levels:
        level, _, file = entry.partition(":")
        try:
            counts = masters(Path(file))
        except (OSError, ValueError) as error:
            print(f"{level}: cannot read: {error}")
            failed = True
            continue
        left = {name: counts[name] for name in sorted(banned) if counts[name]}
        total = sum(left.values())
        print(f"{level}: {total} banned instances in {sum(counts.values())} ({file})")
        for name, count in left.items():
            print(f"  {name} {count}")
        failed |= total > 0
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
