#!/usr/bin/env python3
import argparse
import re
import sys

SEGMENT = re.compile(r"(?:\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(\S+)\s+(\d+)((?:\s+\+\s+\S+\s+\S+)*)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)")
RECT = re.compile(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)")
BEGIN = "# feed points generated from "


def read_def(path, nets):
    units = None
    die = None
    rows = []
    statements = {}
    with open(path) as layout:
        inside = False
        statement = ""
        for line in layout:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("ROW "):
                    fields = line.split()
                    x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                    rows.append((x, y, x + count * step))
                elif line.startswith("SPECIALNETS"):
                    inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                name = statement.split()[1]
                if name in nets:
                    statements[name] = statement
                statement = ""
    if units is None or die is None or not rows:
        sys.exit(f"{path}: no units, die area or rows")
    missing = [net for net in nets if net not in statements]
    if missing:
        sys.exit(f"{path}: no special net {', '.join(missing)}")
    # the core is the rows' extent, the top row one row pitch high
    heights = sorted({row[1] for row in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + pitch)
    return units, die, core, statements


def wires(statement, layer, net):
    boxes = []
    read = 0
    for match in RECT.finditer(statement):
        if match.group(1) == layer:
            x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
            boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            read += 1
    for match in SEGMENT.finditer(statement):
        width = int(match.group(2))
        if match.group(1) != layer:
            continue
        read += 1
        if width == 0:
            continue
        points = []
        for x, y in POINT.findall(match.group(4)):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        # special wires end at their points unless an extension is given
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if y0 == y1:
                boxes.append((min(x0, x1), y0 - width // 2, max(x0, x1), y0 + width // 2))
            elif x0 == x1:
                boxes.append((x0 - width // 2, min(y0, y1), x0 + width // 2, max(y0, y1)))
            else:
                sys.exit(f"diagonal {layer} wire at ({x0} {y0}) ({x1} {y1})")
    # a shape of the layer in a form not read above would go missing
    named = len(re.findall(rf"\s{re.escape(layer)}\s", statement))
    if named != read:
        sys.exit(f"{net}: {named - read} {layer} shapes in a form that is not read")
    return boxes


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def feed_points(units, die, core, boxes, net):
    # An end feeds when it lies in the ring band outside the core and the chip
    # can reach it on the same layer from the die edge, that is, no wire of
    # another net lies in the line's band between the end and the edge.
    others = [box for name, shapes in boxes.items() if name != net for box in shapes]
    points = []
    for box in boxes[net]:
        x0, y0, x1, y1 = box
        horizontal = x1 - x0 >= y1 - y0
        half = (y1 - y0 if horizontal else x1 - x0) // 2
        if horizontal:
            ends = [((x0 + half, y0 + half), x0 < core[0], (die[0], y0, x0, y1)),
                    ((x1 - half, y0 + half), x1 > core[2], (x1, y0, die[2], y1))]
        else:
            ends = [((x0 + half, y0 + half), y0 < core[1], (x0, die[1], x1, y0)),
                    ((x0 + half, y1 - half), y1 > core[3], (x0, y1, x1, die[3]))]
        for point, outside_core, approach in ends:
            if outside_core and not any(overlaps(approach, other) for other in others):
                points.append(point)
    for point in points:
        if not any(inside(point, box) for box in boxes[net]):
            sys.exit(f"{net}: point ({point[0] / units} {point[1] / units}) is on none of its wires")
        if any(inside(point, box) for box in others):
            sys.exit(f"{net}: point ({point[0] / units} {point[1] / units}) is on another net's wire")
    return sorted(set(points), key=lambda p: (p[1], p[0]))


def block(units, points, layer, source):
    def um(value):
        return f"{value / units:.3f}".rstrip("0").rstrip(".")

    lines = [f"{BEGIN}{source} by scripts/ir_sources.py, do not edit", "[power]"]
    for net, net_points in points.items():
        lines.append(f"sources.{net} = [")
        for y in sorted({point[1] for point in net_points}):
            row = [point for point in net_points if point[1] == y]
            lines.append("  " + ", ".join(f'["{layer}", {um(x)}, {um(y)}]' for x, y in row) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def splice(text, generated):
    lines = text.splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines) if line.startswith(BEGIN)), None)
    if start is None:
        if any(line.strip() == "[power]" for line in lines):
            return None
        return text.rstrip("\n") + "\n\n" + generated
    end = start
    while end < len(lines) and lines[end].strip():
        end += 1
    return "".join(lines[:start]) + generated + "".join(lines[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--check", action="store_true", help="fail where a configuration differs")
    args = parser.parse_args()

    units, die, core, statements = read_def(args.def_file, args.nets)
    boxes = {net: wires(statements[net], args.layer, net) for net in args.nets}
    points = {}
    for net in args.nets:
        points[net] = feed_points(units, die, core, boxes, net)
        if not points[net]:
            sys.exit(f"{net}: no {args.layer} line reaches the die edge")
        print(f"{net}: {len(boxes[net])} {args.layer} lines, {len(points[net])} feed points")
    generated = block(units, points, args.layer, args.def_file)

    failed = False
    for config in args.config:
        with open(config) as handle:
            text = handle.read()
        spliced = splice(text, generated)
        if spliced is None:
            sys.exit(f"{config}: has a [power] table that the script did not write")
        if spliced == text:
            print(f"{config}: feed points as generated")
        elif args.check:
            print(f"{config}: feed points differ from those of {args.def_file}")
            failed = True
        else:
            with open(config, "w") as handle:
                handle.write(spliced)
            print(f"{config}: feed points written")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
