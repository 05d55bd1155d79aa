#!/usr/bin/env python3
"""Splice the rerouted nets of a metal-only change into the layout they came from."""

import argparse
import re
import sys


def sections(path):
    """header text, the sections by name as (count line, entries, end line), and their order"""
    text = open(path).read()
    order = []
    found = {}
    header = []
    pattern = re.compile(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|NONDEFAULTRULES|BLOCKAGES|GROUPS|REGIONS|PROPERTYDEFINITIONS) (\d+) ;\n(.*?)^END \1\n",
                         re.S | re.M)
    position = 0
    for match in pattern.finditer(text):
        header.append(text[position:match.start()])
        name = match.group(1)
        entries = re.findall(r"^\s*- .*?;\s*$\n?", match.group(3), re.S | re.M)
        if "".join(entries).strip() != match.group(3).strip():
            raise ValueError(f"{path}: unread text in {name}")
        if len(entries) != int(match.group(2)):
            raise ValueError(f"{path}: {name} holds {len(entries)} entries, its header says {match.group(2)}")
        found[name] = entries
        order.append(name)
        position = match.end()
    header.append(text[position:])
    return header, found, order


def entry_name(entry):
    return entry.split()[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="the routed layout before the change")
    parser.add_argument("--patched", required=True, help="the same with the patch applied and the touched nets unrouted")
    parser.add_argument("--routed", required=True, help="the scratch session's layout, touched nets routed")
    parser.add_argument("--nets", required=True, help="the touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = set(open(args.nets).read().split())
    source_header, source, order = sections(args.source)
    patched_header, patched, _ = sections(args.patched)
    _, routed, _ = sections(args.routed)
    failures = []

    # base layers: cells, pins, power, fill and the header unchanged by the patch
    for name in order:
        if name not in ("NETS", "VIAS") and source[name] != patched.get(name):
            failures.append(f"{name} differs from the layout before the change")
    if source_header != patched_header:
        failures.append("the header (rows, tracks, outline) differs from the layout before the change")

    # nets: untouched ones exactly as before, touched ones from the routed session
    source_nets = {entry_name(entry): entry for entry in source["NETS"]}
    patched_nets = {entry_name(entry): entry for entry in patched["NETS"]}
    routed_nets = {entry_name(entry): entry for entry in routed["NETS"]}
    for name, entry in patched_nets.items():
        if name not in touched and source_nets.get(name) != entry:
            failures.append(f"net {name} changed but is not listed as touched")
    missing = sorted(name for name in touched if name not in routed_nets)
    if missing:
        failures.append(f"touched nets not in the routed layout: {' '.join(missing)}")
    unrouted = sorted(name for name in touched if name in routed_nets and "ROUTED" not in routed_nets[name]
                      and len(re.findall(r"\( \S+ \S+ \)", routed_nets[name])) > 1)
    if unrouted:
        failures.append(f"touched nets left unrouted: {' '.join(unrouted)}")
    if failures:
        for failure in failures:
            print(f"metal_splice: {failure}")
        return 1

    nets = [routed_nets[entry_name(entry)] if entry_name(entry) in touched else entry for entry in source["NETS"]]
    nets += [routed_nets[name] for name in sorted(touched - set(source_nets))]

    # vias that the new wiring brought
    vias = list(source.get("VIAS", []))
    known = {entry_name(entry) for entry in vias}
    used = set()
    for name in touched:
        used.update(re.findall(r"\) (\S+)(?= |\n)", routed_nets[name]))
    for entry in routed.get("VIAS", []):
        if entry_name(entry) not in known and entry_name(entry) in used:
            vias.append(entry)

    with open(args.out, "w") as out:
        for index, name in enumerate(order):
            out.write(source_header[index])
            entries = {"NETS": nets, "VIAS": vias}.get(name, source[name])
            out.write(f"{name} {len(entries)} ;\n")
            out.write("".join(entries))
            out.write(f"END {name}\n")
        out.write(source_header[-1])
    print(f"metal_splice: {len(touched)} nets spliced, {len(vias) - len(source.get('VIAS', []))} vias added, "
          f"{len(source['COMPONENTS'])} components and {len(source['SPECIALNETS'])} special nets as before")
    return 0


if __name__ == "__main__":
    sys.exit(main())
