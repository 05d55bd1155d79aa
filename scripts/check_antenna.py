#!/usr/bin/env python3
"""Fail a layout on any item of the antenna report that the stricter deck wrote"""

import argparse
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report database of the antenna deck")
    parser.add_argument("--log", help="deck's log, which must show that the run ended")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL: cannot read {args.report}: {error}")
        return 1

    # rule texts by category
    rules = {}
    categories = root.find("categories")
    for category in categories.iter("category") if categories is not None else []:
        name = category.findtext("name")
        rules[name] = (category.findtext("description") or "").strip()
    if not rules:
        print(f"FAIL: {args.report} holds no rule categories")
        return 1

    counts = {}
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        counts[name] = counts.get(name, 0) + 1

    if args.log:
        try:
            text = open(args.log).read()
        except OSError as error:
            print(f"FAIL: cannot read {args.log}: {error}")
            return 1
        # the deck's last rule, so the run went through to the end
        if "Executing rule Ant.i" not in text:
            print(f"FAIL: {args.log} does not reach the deck's last rule")
            return 1

    print(f"{len(rules)} rules checked, {sum(counts.values())} items")
    for name in sorted(counts):
        print(f"  {name}: {counts[name]}  {rules.get(name, '')}")
    if counts:
        print("FAIL: antenna items in the layout")
        return 1
    print("PASS: no antenna item")
    return 0


if __name__ == "__main__":
    sys.exit(main())
