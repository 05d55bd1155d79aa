#!/usr/bin/env python3
import argparse
import sys


def read_report(path):
    figures = {}
    ports = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if words[0] == "port":
                ports[words[1]] = words[2:4]
            else:
                figures[words[0]] = words[1]
    return figures, ports


def difference(own, handed):
    if own == handed:
        return 0.0
    try:
        return abs(float(own) - float(handed))
    except ValueError:
        return float("inf")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--own", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--log", required=True, help="log of the session that read the hand-off constraints")
    parser.add_argument("--name", required=True)
    parser.add_argument("--tolerance", type=float, default=0.005)
    args = parser.parse_args()

    faults = []

    # anything the timer said while reading the constraints
    with open(args.log) as log:
        lines = log.read().splitlines()
    if "constraints begin" not in lines or "constraints end" not in lines:
        faults.append("the hand-off constraints were not read to the end")
    else:
        said = lines[lines.index("constraints begin") + 1:lines.index("constraints end")]
        faults += [f"while reading: {line}" for line in said]

    own_figures, own_ports = read_report(args.own)
    handed_figures, handed_ports = read_report(args.handoff)
    if set(own_ports) != set(handed_ports) or not own_ports:
        faults.append("the reports list different ports")

    worst = {}
    for check in ("setup", "hold"):
        gap = difference(own_figures.get(check), handed_figures.get(check))
        if gap > args.tolerance:
            faults.append(f"{check} {own_figures.get(check)} against {handed_figures.get(check)}")
    for index, check in enumerate(("setup", "hold")):
        gaps = [(difference(own_ports[port][index], handed_ports[port][index]), port)
                for port in sorted(set(own_ports) & set(handed_ports))]
        worst[check] = max(gaps) if gaps else (float("inf"), "none")
        for gap, port in gaps:
            if gap > args.tolerance:
                faults.append(f"{check} at {port}: {own_ports[port][index]} against {handed_ports[port][index]}")

    print(f"{args.name}: setup {own_figures.get('setup')} / {handed_figures.get('setup')} ns, "
          f"hold {own_figures.get('hold')} / {handed_figures.get('hold')} ns (own / hand-off); "
          f"largest port difference {worst['setup'][0] * 1000:.1f} ps setup ({worst['setup'][1]}), "
          f"{worst['hold'][0] * 1000:.1f} ps hold ({worst['hold'][1]})")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"{args.name}: FAIL, {len(faults)} differences over {args.tolerance * 1000:.0f} ps or faults")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
