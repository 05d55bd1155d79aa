#!/usr/bin/env python3
import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

ORIENT_OF = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
             "FW": "MY90", "FE": "MX90"}

# planned places of the top's partitions, by instance
TOP_PARTITIONS = {"u_part0": ("south", "west", "R0"), "u_part1": ("north", "west", "MX"),
                  "u_part2": ("north", "east", "R180"), "u_part3": ("south", "east", "MY")}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
        match = re.match(r"\s*include\s+\$\(LEVEL_DIR\)/(\S+)", line)
        if match:
            settings.update(read_settings(os.path.join(os.path.dirname(path), match.group(1))))
        if re.match(r"\s*include\s+.*\.\./platform\.mk", line):
            settings.update(read_settings(os.path.join(os.path.dirname(path), "..", "platform.mk")))
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
    section = None
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 2:
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            if len(words) > 2:
                section = words[-2] if words[-2] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") else None
            continue
        if words[0] != "-":
            # a statement can open with the END of the previous section
            continue
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            place = None
            for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
                if keyword in words:
                    at = words.index(keyword)
                    place = (float(words[at + 2]) / units, float(words[at + 3]) / units,
                             ORIENT_OF[words[at + 5]])
            design["components"][name] = (master, place)
        elif section == "PINS":
            name = words[1]
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = None
            for keyword in ("PLACED", "FIXED", "FIRM"):
                if keyword in words:
                    at = words.index(keyword)
                    place = (float(words[at + 2]) / units, float(words[at + 3]) / units)
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            design["pins"].setdefault(name, []).append((layer, place, use))
        elif section == "NETS":
            name = words[1]
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
            design["nets"][name] = terms
    return design


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1


def box(place, size):
    x, y, orient = place
    width, height = size
    if orient in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_keepouts(check, design, sizes, halo):
    macros = []
    cells = []
    for name, (master, place) in design["components"].items():
        if place is None or master not in sizes:
            continue
        if master.startswith("sg13g2_"):
            cells.append((name, box(place, sizes[master])))
        else:
            macros.append((name, box(place, sizes[master])))
    intruders = []
    for macro, (mx0, my0, mx1, my1) in macros:
        for cell, (x0, y0, x1, y1) in cells:
            if x0 < mx1 + halo[0] - 0.01 and x1 > mx0 - halo[0] + 0.01 and \
                    y0 < my1 + halo[1] - 0.01 and y1 > my0 - halo[1] + 0.01:
                intruders.append((cell, macro))
    check.expect(not intruders, f"no cell within the {halo[0]:g} x {halo[1]:g} um halo of a macro"
                 + (f" ({len(intruders)}, such as {intruders[0][0]} at {intruders[0][1]})" if intruders else ""))
    return macros


def pin_side(place, die, tolerance=2.5):
    x, y = place
    if abs(y - die[3]) < tolerance:
        return "north"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    return "inside"


def check_pins(check, design, rules, low_layer, high_layer, supply_layer):
    die = design["die"]
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    allowed = layers[layers.index(low_layer):layers.index(high_layer) + 1]
    misplaced = []
    off_layer = []
    for name, shapes in design["pins"].items():
        for layer, place, use in shapes:
            if use in ("POWER", "GROUND"):
                continue
            if layer not in allowed:
                off_layer.append(name)
            if place is None:
                misplaced.append((name, "unplaced"))
                continue
            side = pin_side(place, die)
            base = re.sub(r"\[\d+\]$", "", name)
            for pattern, sides in rules:
                if re.fullmatch(pattern, base):
                    if side not in sides:
                        misplaced.append((name, side))
                    break
            else:
                misplaced.append((name, "no rule"))
    check.expect(not misplaced, "every signal pin on its planned side"
                 + (f" ({len(misplaced)}, such as {misplaced[0]})" if misplaced else ""))
    check.expect(not off_layer, f"signal pins on {low_layer} to {high_layer}"
                 + (f" ({off_layer[:3]})" if off_layer else ""))
    supply = [layer for shapes in design["pins"].values() for layer, _, use in shapes
              if use in ("POWER", "GROUND")]
    check.expect(bool(supply) and set(supply) == {supply_layer},
                 f"supply pins on {supply_layer} only (found {sorted(set(supply))})")


def trace_chains(design):
    """Follow each chain from scan_in through SCD and Q to scan_out, across the
    buffers and inverter pairs that repair puts on the way."""
    masters = {name: master for name, (master, _) in design["components"].items()}
    net_of = {}
    loads = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            net_of[(component, pin)] = net
            loads.setdefault(net, []).append((component, pin))

    def reach(net, seen, inverted=False):
        """Scan inputs and ports that a net reaches through buffers and
        inverter pairs, with the same polarity."""
        found = []
        for component, pin in loads.get(net, []):
            master = masters.get(component, "")
            if component == "PIN" and not inverted:
                found.append(("PIN", pin))
            elif pin == "SCD" and not inverted:
                found.append((component, pin))
            elif pin == "A" and (master.startswith("sg13g2_buf_") or master.startswith("sg13g2_inv_")):
                out = net_of.get((component, "X" if master.startswith("sg13g2_buf_") else "Y"))
                if out and out not in seen:
                    seen.add(out)
                    found += reach(out, seen, inverted != master.startswith("sg13g2_inv_"))
        return found

    chains = {}
    for (component, pin), net in list(net_of.items()):
        match = re.fullmatch(r"scan_in\[(\d+)\]", pin) if component == "PIN" else None
        if not match:
            continue
        order = []
        ends = False
        visited = set()
        while net is not None and net not in visited:
            visited.add(net)
            targets = [t for t in reach(net, {net}) if t[0] != "PIN"]
            ports = [t[1] for t in reach(net, {net}) if t[0] == "PIN"]
            if order and f"scan_out[{match.group(1)}]" in ports:
                ends = True
            if len(targets) != 1:
                break
            flop = targets[0][0]
            order.append(flop)
            net = net_of.get((flop, "Q"))
        chains[int(match.group(1))] = (order, ends)
    return chains


def used_spares(path, spare_prefix):
    # instances that a metal-only patch connects or opens
    used = set()
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) >= 3 and words[0] in ("connect", "open") and words[1].startswith(spare_prefix):
            used.add(words[1].replace("\\", ""))
    return used


def check_scan(check, design, plan, spare_prefix, used=frozenset()):
    chains = trace_chains(design)
    planned = [int(index) for index in plan.split()[0::2]]
    stitched = sorted(index for index, (order, ends) in chains.items() if order)
    check.expect(stitched == sorted(planned), f"chains {sorted(planned)} stitched (found {stitched})")
    lengths = []
    for index in planned:
        order, ends = chains.get(index, ([], False))
        lengths.append(len(order))
        check.expect(ends, f"chain {index} runs from scan_in[{index}] to scan_out[{index}]")
        falling = [i for i, flop in enumerate(order) if re.search(r"_fall", flop)]
        check.expect(falling == list(range(len(falling))),
                     f"chain {index}: its {len(falling)} falling-edge flops come first")
        check.expect(bool(order) and "stage1" not in order[-1],
                     f"chain {index} does not end on a synchronizer's first stage")
    # spare flops are on no chain, and the spare check holds them to the plan,
    # unless a patch has brought them into the design
    flops = [name for name, (master, _) in design["components"].items()
             if master.startswith("sg13g2_sdf") and (not name.startswith(spare_prefix) or name in used)]
    spares = [name for name, (master, _) in design["components"].items()
              if re.match(r"sg13g2_s?df", master) and name.startswith(spare_prefix) and name not in used]
    print(f"       {len(spares)} spare flops ({spare_prefix}*) left out of the chain count"
          + (f", {len(flops) - len([f for f in flops if not f.startswith(spare_prefix)])} used by the patch"
             if used else ""))
    plain = [name for name, (master, _) in design["components"].items()
             if re.match(r"sg13g2_dfrbp", master) and not name.startswith(spare_prefix)]
    check.expect(not plain, f"every flop is a scan flop ({len(plain)} plain left)")
    check.expect(sum(lengths) == len(flops), f"chains hold all {len(flops)} scan flops ({sum(lengths)})")


def check_partition(check, design, settings, sizes, summary):
    die = design["die"]
    planned = [float(v) for v in settings["DIE_AREA"].split()]
    check.expect(die == planned, f"outline {die[2]:g} x {die[3]:g} um as set")
    utilization = float(summary["utilization"])
    check.expect(0.55 <= utilization <= 0.68,
                 f"placed utilization {utilization:.3f} within 0.55 to 0.68")
    halo = [float(v) for v in settings["MACRO_PLACE_HALO"].split()]
    macros = check_keepouts(check, design, sizes, halo)

    column = sorted(macros, key=lambda item: item[1][1])
    masters = [design["components"][name][0] for name, _ in column]
    check.expect(len(column) == 4 and masters[-1].startswith("RM_IHPSG13_1P_256x64")
                 and all(m.startswith("RM_IHPSG13_1P_512x64") for m in masters[:3]),
                 "three ring banks from the south, the tap store at the north")
    check.expect([re.sub(r"\..*", "", name) for name, _ in column[:3]] == ["u_ring0", "u_ring1", "u_ring2"],
                 "ring banks in order from the south")
    core_x = float(settings["CORE_AREA"].split()[0])
    west = [b[0] for _, b in column]
    check.expect(all(abs(x - core_x) < 1.0 for x in west),
                 f"SRAMs flush with the west core edge at {core_x} um (found {sorted(set(west))})")
    orients = {design["components"][name][1][2] for name, _ in column}
    check.expect(orients == {"R0"}, f"SRAMs upright with pins facing south (found {sorted(orients)})")

    rules = [(r"core_clk", {"north"}), (r".*", {"north"})]
    check_pins(check, design, rules, settings.get("MIN_ROUTING_LAYER", "Metal2"),
               settings.get("MAX_ROUTING_LAYER", "Metal5"), "TopMetal1")
    clock_x = design["pins"]["core_clk"][0][1][0]
    others = [place[0] for name, shapes in design["pins"].items() for _, place, use in shapes
              if use == "SIGNAL" and place and name != "core_clk"]
    check.expect(clock_x > max(others), "core_clk is the east end of the north edge")


def check_top(check, design, settings, sizes, summary):
    die = design["die"]
    planned = [float(v) for v in settings["DIE_AREA"].split()]
    check.expect(die == planned, f"die {die[2]:g} x {die[3]:g} um as set")
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    check.expect(abs(ratio - 1.2) < 0.01, f"outline 1.2 wide to 1 high ({ratio:.3f})")
    halo = [float(v) for v in settings["MACRO_PLACE_HALO"].split()]
    macros = check_keepouts(check, design, sizes, halo)

    partitions = {name: b for name, b in macros
                  if design["components"][name][0] == "sct_partition"}
    check.expect(sorted(partitions) == sorted(TOP_PARTITIONS), f"partitions {sorted(partitions)}")
    margin = float(settings.get("PARTITION_MARGIN", "40"))
    for name, (row, column, orient) in TOP_PARTITIONS.items():
        if name not in partitions:
            continue
        x0, y0, x1, y1 = partitions[name]
        found = design["components"][name][1][2]
        near = {"west": abs(x0 - margin), "east": abs(die[2] - x1 - margin),
                "south": abs(y0 - margin), "north": abs(die[3] - y1 - margin)}
        check.expect(found == orient and near[row] < 1.0 and near[column] < 1.0,
                     f"{name} {orient} in the {row}{column} corner, {margin:g} um in (found {found})")
    if len(partitions) == 4:
        channel = partitions["u_part3"][0] - partitions["u_part0"][2]
        check.expect(channel <= 40.0, f"center channel {channel:.2f} um, at most 40")
        strip = (partitions["u_part0"][3], partitions["u_part1"][1])
        rams = [(name, b) for name, b in macros if name not in partitions]
        inside = all(strip[0] < b[1] and b[3] < strip[1] for _, b in rams)
        check.expect(inside and len(rams) == 4, "the four SRAMs lie inside the strip")
        middle = (strip[0] + strip[1]) / 2
        faced = all((design["components"][name][1][2] == "R0" and abs(b[3] - middle) < 4.0) or
                    (design["components"][name][1][2] == "MX" and abs(b[1] - middle) < 4.0)
                    for name, b in rams)
        check.expect(faced, "SRAMs back to back across the strip's middle, pins facing its edges")

    rules = [(r"(smp_.*|link_clk|link_rst_n)", {"west"}), (r"(dec_.*|tap_.*)", {"east"}),
             (r"(ahb_.*|hclk|hresetn|scan_.*|test_mode|core_clk|core_rst_n)", {"south"})]
    check_pins(check, design, rules, settings.get("MIN_ROUTING_LAYER", "Metal2"),
               settings.get("MAX_ROUTING_LAYER", "Metal5"), "TopMetal2")
    corner = all(design["pins"][name][0][1][0] < 100.0 for name in ("core_clk", "core_rst_n"))
    check.expect(corner, "core_clk and core_rst_n at the southwest corner")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["sct_partition", "sct_top"])
    parser.add_argument("--build", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--patch", help="metal-only patch whose spare flops count as scan flops")
    parser.add_argument("--partition-lef", help="the partition's abstract, at the top; by default the one "
                        "in sct_partition beside the build folder")
    args = parser.parse_args()

    settings = read_settings(args.config)
    def_file = args.def_file or os.path.join(args.build, "results", "3_place.def")
    summary = dict(line.split()[:2] for line in open(os.path.join(args.build, "reports", "place_summary.txt")))
    lefs = [os.path.join(KIT, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(KIT, "lef", f"{m}.lef") for m in settings["MACROS"].split()]
    if args.level == "sct_top":
        lefs.append(args.partition_lef or os.path.join(os.path.dirname(args.build), "sct_partition", "results",
                                                       "sct_partition.lef"))
    sizes = read_sizes(lefs)
    design = read_def(def_file)

    check = Check()
    check.expect(settings.get("MIN_ROUTING_LAYER") == "Metal2" and settings.get("MAX_ROUTING_LAYER") == "Metal5",
                 "signals routed on Metal2 to Metal5")
    if args.level == "sct_partition":
        check_partition(check, design, settings, sizes, summary)
    else:
        check_top(check, design, settings, sizes, summary)
    used = used_spares(args.patch, settings["SPARE_PREFIX"]) if args.patch else frozenset()
    check_scan(check, design, settings["SCAN_CHAIN_PLAN"], settings["SPARE_PREFIX"], used)
    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
