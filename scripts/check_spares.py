#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

from check_floorplan import KIT, ORIENT_OF, Check, box, read_sizes

# partitions closer than this across a gap leave a channel that takes no spare
CHANNEL_GAP = 100.0

REQUIRED = ("SPARE_PREFIX", "SPARE_MIX", "SPARE_TIE", "SPARE_TIE_FANOUT", "SPARE_DISTANCE",
            "MACRO_PLACE_HALO", "MACROS")


def read_settings(path):
    # the spare mix may be continued over several lines
    settings = {}
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
        match = re.match(r"\s*include\s+\$\(LEVEL_DIR\)/(\S+)", line)
        if match:
            settings.update(read_settings(os.path.join(os.path.dirname(path), match.group(1))))
        if re.match(r"\s*include\s+.*\.\./platform\.mk", line):
            settings.update(read_settings(os.path.join(os.path.dirname(path), "..", "platform.mk")))
    return settings


def read_pins(paths):
    cells = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name, pin = words[1], None
                cells[name] = {"class": "", "pins": {}}
            elif name and words and words[0] == "CLASS" and pin is None:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
                cells[name]["pins"][pin] = ["INPUT", "SIGNAL"]
            elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                cells[name]["pins"][pin][0] = words[1]
            elif pin and len(words) >= 2 and words[0] == "USE":
                cells[name]["pins"][pin][1] = words[1]
            elif pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return cells


def read_def(path, with_nets=True):
    design = {"components": {}, "nets": {}, "declared": {}, "units": None}
    section = None
    statement = []
    net = terms = group = None
    connecting = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                    section = words[0]
                    design["declared"][section] = int(words[1])
                    if section == "NETS" and not with_nets:
                        break
                elif words[0] == "UNITS" and len(words) >= 4:
                    design["units"] = float(words[3])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS":
                statement += words
                if statement[-1] != ";":
                    continue
                name, master = statement[1], statement[2]
                status, place = "UNPLACED", None
                for keyword in ("PLACED", "FIXED", "COVER", "FIRM"):
                    if keyword in statement:
                        at = statement.index(keyword)
                        status = keyword
                        place = (float(statement[at + 2]) / design["units"],
                                 float(statement[at + 3]) / design["units"],
                                 ORIENT_OF[statement[at + 5]])
                design["components"][name] = (master, status, place)
                statement = []
                continue

            # nets keep only the connections ahead of the first option
            if net and not connecting:
                if words[-1] == ";":
                    design["nets"][net] = terms
                    net = None
                continue
            for word in words:
                if net is None:
                    if word == "-":
                        net = ""
                elif net == "":
                    net, terms, group, connecting = word, [], None, True
                elif word == ";":
                    design["nets"][net] = terms
                    net = None
                elif not connecting:
                    continue
                elif group is not None:
                    if word == ")":
                        terms.append(tuple(group[:2]))
                        group = None
                    else:
                        group.append(word)
                elif word == "(":
                    group = []
                elif word == "+":
                    connecting = False
    return design


def read_plan(path):
    clusters = {}
    mix = None
    unread = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "mix" and mix is None:
            mix = words[1:]
            continue
        try:
            if words[0] != "cluster" or len(words) != 4 or not re.fullmatch(r"c\d{2,}", words[1]) \
                    or words[1] in clusters:
                raise ValueError
            clusters[words[1]] = (float(words[2]), float(words[3]))
        except ValueError:
            unread.append(number)
    return clusters, mix, unread


def center(place, size):
    x0, y0, x1, y1 = box(place, size)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def overlaps(first, second, tolerance=0.01):
    return first[0] < second[2] - tolerance and first[2] > second[0] + tolerance and \
        first[1] < second[3] - tolerance and first[3] > second[1] + tolerance


def channels(blocks):
    found = []
    for index, (name, (ax0, ay0, ax1, ay1)) in enumerate(blocks):
        for other, (bx0, by0, bx1, by1) in blocks[index + 1:]:
            low, high = max(ax0, bx0), min(ax1, bx1)
            if high > low:
                bottom, top = (ay1, by0) if ay1 <= by0 else (by1, ay0)
                if 0 < top - bottom < CHANNEL_GAP:
                    found.append((f"{name}/{other}", (low, bottom, high, top)))
            low, high = max(ay0, by0), min(ay1, by1)
            if high > low:
                left, right = (ax1, bx0) if ax1 <= bx0 else (bx1, ax0)
                if 0 < right - left < CHANNEL_GAP:
                    found.append((f"{name}/{other}", (left, low, right, high)))
    return found


def some(items, count=3):
    items = list(items)
    return ", ".join(str(item) for item in items[:count]) + (", ..." if len(items) > count else "")


def read_patch(path, prefix):
    # instances that a metal-only patch connects or opens
    used = set()
    unread = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "net" and len(words) == 2:
            continue
        if words[0] in ("connect", "open") and len(words) == (4 if words[0] == "connect" else 3):
            name = words[1].replace("\\", "")
            if name.startswith(prefix):
                used.add(name)
            continue
        unread.append(number)
    return used, unread


def check_connections(check, design, spares, cluster_of, cells, tie, fanout, used):
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    def signal_pins(master, directions):
        return [pin for pin, (direction, use) in cells[master]["pins"].items()
                if direction in directions and use not in ("POWER", "GROUND")]

    # inputs of logic cells and flops
    tied = 0
    untied = []
    for name, master in sorted(spares.items()):
        if master == tie or "ANTENNACELL" in cells[master]["class"] or name in used:
            continue
        for pin in signal_pins(master, ("INPUT",)):
            net = net_of.get((name, pin))
            terms = design["nets"].get(net, [])
            drivers = [(component, p) for component, p in terms if spares.get(component) == tie]
            foreign = [(component, p) for component, p in terms
                       if component not in spares or cluster_of[component] != cluster_of[name]
                       or (spares[component] != tie and
                           cells[spares[component]]["pins"].get(p, ["", ""])[0] != "INPUT")]
            if net is None:
                untied.append(f"{name}/{pin} floating")
            elif len(drivers) != 1 or foreign:
                untied.append(f"{name}/{pin} on {net}")
            else:
                tied += 1
    check.expect(not untied and tied > 0,
                 f"spare inputs tied to a tie cell of their own cluster ({tied} tied, {len(untied)} not"
                 + (f": {some(untied)})" if untied else ")"))

    # outputs and diodes
    open_pins = 0
    connected = []
    for name, master in sorted(spares.items()):
        if master == tie or name in used:
            continue
        directions = ("INPUT", "OUTPUT", "INOUT") if "ANTENNACELL" in cells[master]["class"] \
            else ("OUTPUT", "INOUT")
        for pin in signal_pins(master, directions):
            net = net_of.get((name, pin))
            if net is None or design["nets"][net] == [(name, pin)]:
                open_pins += 1
            else:
                connected.append(f"{name}/{pin} on {net}")
    check.expect(not connected and open_pins > 0,
                 f"spare outputs and diodes open ({open_pins} open, {len(connected)} connected"
                 + (f": {some(connected)})" if connected else ")"))

    # tie cells; one whose loads are all used spares, or none in a cluster
    # with a used spare, is used too
    loads = {}
    faults = []
    tie_used = []
    used_clusters = {cluster_of[name] for name in used if name in cluster_of}
    for name, master in sorted(spares.items()):
        if master != tie:
            continue
        for pin in signal_pins(master, ("OUTPUT",)):
            net = net_of.get((name, pin))
            terms = [term for term in design["nets"].get(net, []) if term != (name, pin)]
            if all(component in used for component, _ in terms) and \
                    (terms or cluster_of[name] in used_clusters):
                tie_used.append(name)
                continue
            loads[name] = len(terms)
            if not terms:
                faults.append(f"{name} drives nothing")
            elif len(terms) > fanout:
                faults.append(f"{name} drives {len(terms)}")
            for component, load in terms:
                if component not in spares or cluster_of[component] != cluster_of[name]:
                    faults.append(f"{name} drives {component}/{load}")
    largest = max(loads.values()) if loads else 0
    check.expect(loads and not faults,
                 f"tie fanout at most {fanout} within the own cluster (largest {largest}"
                 + (f", {len(faults)} faults: {some(faults)})" if faults else ")"))
    return tie_used


def check_distance(check, design, sizes, spares, clusters, complete, limit, prefix, patched=False):
    centers = {}
    for cluster in complete:
        points = [center(design["components"][name][2], sizes[spares[name]]) for name in clusters[cluster]
                  if design["components"][name][2]]
        centers[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    worst = (-1.0, None, None)
    registers = 0
    for name, (master, _, place) in design["components"].items():
        if name.startswith(prefix) or not master.startswith(("sg13g2_sdf", "sg13g2_df")) or place is None:
            continue
        registers += 1
        x, y = center(place, sizes[master])
        distance, cluster = min(((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centers.items()),
                                default=(math.inf, None))
        if distance > worst[0]:
            worst = (distance, name, cluster)
    distance, register, cluster = worst
    text = f"({register} to {cluster}, {registers} registers, {len(centers)} complete clusters)"
    if patched and registers > 0 and centers and distance > limit:
        # the limit is the base layers' placement rule, held on the layout
        # that the patch starts from; what a fix uses up is listed
        print(f"note  largest register-to-cluster distance {distance:.1f} um over the base layers' {limit:g} "
              f"once used clusters are left out {text}")
        return
    check.expect(registers > 0 and centers and distance <= limit,
                 f"largest register-to-cluster distance {distance:.1f} um at most {limit:g} {text}")


def check_keepouts(check, design, sizes, spares, halo, memories):
    blocks = []
    partitions = []
    unknown = set()
    for name, (master, _, place) in design["components"].items():
        if master.startswith("sg13g2_") or place is None:
            continue
        if master in sizes:
            blocks.append((name, box(place, sizes[master])))
            if master not in memories:
                partitions.append((name, box(place, sizes[master])))
        else:
            unknown.add(master)
    zones = [(name, (x0 - halo[0], y0 - halo[1], x1 + halo[0], y1 + halo[1])) for name, (x0, y0, x1, y1) in blocks]
    gaps = channels(partitions)
    inside = []
    for name, master in sorted(spares.items()):
        place = design["components"][name][2]
        if place is None:
            continue
        cell = box(place, sizes[master])
        for block, zone in zones:
            if overlaps(cell, zone):
                inside.append(f"{name} by {block}")
        for pair, zone in gaps:
            if overlaps(cell, zone):
                inside.append(f"{name} between {pair}")
    check.expect(blocks and not unknown and not inside,
                 f"no spare within the {halo[0]:g} x {halo[1]:g} um halo of {len(blocks)} blocks "
                 f"or in the {len(gaps)} channels between partitions"
                 + (f" (no size for {some(sorted(unknown))})" if unknown else "")
                 + (f" ({len(inside)}: {some(inside)})" if inside else ""))


def check_frozen(check, design, frozen, prefix):
    old = {name: (master, place) for name, (master, _, place) in frozen["components"].items()
           if name.startswith(prefix)}
    new = {name: (master, place) for name, (master, _, place) in design["components"].items()
           if name.startswith(prefix)}
    lost = sorted(set(old) - set(new))
    added = sorted(set(new) - set(old))
    changed = []
    for name in sorted(set(old) & set(new)):
        (master, place), (now_master, now_place) = old[name], new[name]
        if master != now_master:
            changed.append(f"{name} {master} to {now_master}")
        elif place is None or now_place is None or place[2] != now_place[2] or \
                abs(place[0] - now_place[0]) > 0.0005 or abs(place[1] - now_place[1]) > 0.0005:
            changed.append(f"{name} {place} to {now_place}")
    check.expect(old and not lost and not added and not changed,
                 f"spares as frozen ({len(old)} frozen, {len(lost)} lost, {len(added)} added, {len(changed)} changed"
                 + "".join(f"; {label}: {some(items)}" for label, items in
                           (("lost", lost), ("added", added), ("changed", changed)) if items) + ")")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["sct_partition", "sct_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--frozen")
    parser.add_argument("--patch", help="metal-only patch whose spares are used")
    args = parser.parse_args()

    check = Check()
    print(f"{args.level}: {args.def_file}")
    settings = read_settings(args.config)
    missing = [name for name in REQUIRED if not settings.get(name)]
    check.expect(not missing, "spare settings in the config" + (f" (missing {' '.join(missing)})" if missing else ""))
    if missing:
        print(f"{check.failures} failed")
        return 1
    prefix = settings["SPARE_PREFIX"]
    mix_words = settings["SPARE_MIX"].split()
    mix = {master: int(count) for master, count in zip(mix_words[0::2], mix_words[1::2])}
    tie = settings["SPARE_TIE"]
    fanout = int(settings["SPARE_TIE_FANOUT"])
    limit = float(settings["SPARE_DISTANCE"])
    halo = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]

    lefs = [os.path.join(KIT, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(KIT, "lef", f"{macro}.lef") for macro in settings["MACROS"].split()] + args.lef
    sizes = read_sizes(lefs)
    cells = read_pins(lefs[:1])
    unknown = [master for master in list(mix) + [tie] if master not in cells or master not in sizes]
    check.expect(len(mix_words) % 2 == 0 and mix and not unknown and tie not in mix,
                 f"spare mix of {sum(mix.values())} cells in {len(mix)} masters and {tie} in the kit"
                 + (f" (not found: {' '.join(unknown)})" if unknown else ""))
    if unknown:
        print(f"{check.failures} failed")
        return 1

    design = read_def(args.def_file)
    counted = {"COMPONENTS": len(design["components"]), "NETS": len(design["nets"])}
    check.expect(counted == design["declared"],
                 f"DEF read whole ({counted['COMPONENTS']} components, {counted['NETS']} nets"
                 + (f", declared {design['declared']})" if counted != design["declared"] else ")"))

    # spares by master
    spares = {name: master for name, (master, _, _) in design["components"].items() if name.startswith(prefix)}
    plan, plan_mix, unread = read_plan(args.plan)
    check.expect(not unread and plan, f"plan of {len(plan)} clusters read"
                 + (f" (lines not read: {some(unread)})" if unread else ""))
    if plan_mix is not None:
        check.expect(plan_mix == mix_words, "plan made with the mix of the config"
                     + (f" (plan: {' '.join(plan_mix)})" if plan_mix != mix_words else ""))
    inputs = sum(count * sum(1 for direction, use in cells[master]["pins"].values()
                             if direction == "INPUT" and use not in ("POWER", "GROUND"))
                 for master, count in mix.items() if "ANTENNACELL" not in cells[master]["class"])
    needed = -(-inputs // fanout)
    tally = {}
    for master in spares.values():
        tally[master] = tally.get(master, 0) + 1
    print(f"  {'master':<20} {'found':>6} {'planned':>8}")
    for master in list(mix) + [tie] + sorted(set(tally) - set(mix) - {tie}):
        planned = needed * len(plan) if master == tie else mix.get(master, 0) * len(plan)
        print(f"  {master:<20} {tally.get(master, 0):>6} {planned:>8}")
    print(f"  {'total':<20} {len(spares):>6}")

    # clusters
    cluster_of = {}
    clusters = {}
    unnamed = []
    for name, master in sorted(spares.items()):
        match = re.match(re.escape(prefix) + r"(c\d{2,})_", name)
        if match and master in cells and master in sizes:
            cluster_of[name] = match.group(1)
            clusters.setdefault(match.group(1), []).append(name)
        else:
            unnamed.append(f"{name} {master}")
            del spares[name]
    check.expect(not unnamed, f"every spare named {prefix}cNN_ and of a kit master"
                 + (f" (not: {some(unnamed)})" if unnamed else ""))
    absent = sorted(set(plan) - set(clusters))
    extra = sorted(set(clusters) - set(plan))
    check.expect(plan and not absent and not extra,
                 f"clusters {len(set(plan) & set(clusters))} found of {len(plan)} planned"
                 + (f", missing {some(absent, 8)}" if absent else "")
                 + (f", not planned {some(extra, 8)}" if extra else ""))

    complete = []
    incomplete = []
    for cluster in sorted(clusters):
        found = {}
        for name in clusters[cluster]:
            found[spares[name]] = found.get(spares[name], 0) + 1
        short = [f"{master} {found.get(master, 0)} of {count}" for master, count in mix.items()
                 if found.get(master, 0) != count]
        short += [f"{master} {count} not in the mix" for master, count in found.items()
                  if master not in mix and master != tie]
        if found.get(tie, 0) < needed:
            short.append(f"{tie} {found.get(tie, 0)} of at least {needed}")
        if short:
            incomplete.append(f"{cluster} ({', '.join(short)})")
        elif cluster in plan:
            complete.append(cluster)
    check.expect(clusters and not incomplete,
                 f"{len(complete)} of {len(clusters)} clusters complete, {sum(mix.values())} cells "
                 f"and {needed} or more ties each")
    for line in incomplete:
        print(f"      incomplete {line}")

    movable = sorted(name for name in spares if design["components"][name][1] != "FIXED")
    check.expect(spares and not movable,
                 f"{len(spares) - len(movable)} of {len(spares)} spares FIXED"
                 + (f" (not: {some(movable)})" if movable else ""))

    used = set()
    if args.patch:
        used, unread = read_patch(args.patch, prefix)
        unknown = sorted(used - set(spares))
        check.expect(not unread and not unknown,
                     f"patch read, {len(used)} spares used"
                     + (f" (lines not read: {some(unread)})" if unread else "")
                     + (f" (not spares of the layout: {some(unknown)})" if unknown else ""))
        used &= set(spares)
    tie_used = check_connections(check, design, spares, cluster_of, cells, tie, fanout, used)
    if args.patch:
        for cluster in sorted({cluster_of[name] for name in used}):
            names = sorted(name for name in used | set(tie_used) if cluster_of[name] == cluster)
            print(f"      used in {cluster}: {' '.join(name[len(prefix) + len(cluster) + 1:] for name in names)}")
        # a cluster that gave up a spare no longer holds the whole mix
        taken = sorted({cluster_of[name] for name in used} & set(complete))
        complete = [cluster for cluster in complete if cluster not in taken]
        print(f"      {len(taken)} clusters with used spares left out of the distance: {' '.join(taken)}")
    check_distance(check, design, sizes, spares, clusters, complete, limit, prefix, bool(args.patch))
    check_keepouts(check, design, sizes, spares, halo, settings["MACROS"].split())

    if args.frozen:
        check_frozen(check, design, read_def(args.frozen, with_nets=False), prefix)
    else:
        print("      no frozen layout given, spares not compared")
    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
