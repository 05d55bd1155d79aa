#!/usr/bin/env python3
"""Workload power of a signed-off level by unit and class, from sign-off's instance table."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

CLASSES = [
    ("tree_above", "tree above gates"),
    ("gates", "clock gates"),
    ("tree_below", "tree below gates"),
    ("register_clock", "register clock pins"),
    ("register_data", "register data"),
    ("logic", "logic"),
    ("macro", "SRAM macro"),
    ("partition", "partition"),
]
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
TOLERANCE = 0.001
SHARED = "(shared tree)"
OWN = "(level)"
SPARES = "(spares)"
PHYSICAL = "(physical)"


class BreakdownError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\n|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)

    def next_token(index):
        while index < count and tokens[index] == "\n":
            index += 1
        return index

    while True:
        position = next_token(position)
        if position >= count:
            break
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise BreakdownError(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        follow = next_token(position + 1)
        if follow < count and tokens[follow] == ":":
            value = []
            position = follow + 1
            while position < count and tokens[position] not in (";", "\n", "}"):
                value.append(tokens[position].strip('"'))
                position += 1
            stack[-1].attributes[token] = " ".join(value)
            continue
        if follow < count and tokens[follow] == "(":
            args = []
            position = follow + 1
            while position < count and tokens[position] != ")":
                if tokens[position] not in (",", "\n"):
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            after = next_token(position)
            if after < count and tokens[after] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                position = after + 1
            else:
                stack[-1].attributes.setdefault(token, args)
            continue
        raise BreakdownError(f"{path}: cannot parse near token {token!r}")
    if len(stack) != 1:
        raise BreakdownError(f"{path}: unbalanced braces")
    return root


class Cell:
    def __init__(self, name, group, library):
        self.name = name
        self.library = library
        self.directions = {}
        self.clock_pins = set()
        self.functions = {}
        self.register = bool(group.find("ff") or group.find("latch") or group.find("ff_bank")
                             or group.find("latch_bank"))
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        self.memory = bool(group.find("memory"))
        self.pin_groups = {}
        for pin in group.find("pin") + group.find("bus"):
            name_ = pin.args[0]
            direction = pin.attributes.get("direction", "")
            self.directions[name_] = direction
            self.pin_groups[name_] = pin
            if pin.attributes.get("clock") == "true":
                self.clock_pins.add(name_)
            if "function" in pin.attributes:
                self.functions[name_] = pin.attributes["function"].replace(" ", "")
            for bit in pin.find("pin"):
                self.directions.setdefault(bit.args[0], direction)

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def buffer(self):
        outputs = self.outputs()
        inputs = self.inputs()
        if len(outputs) != 1 or len(inputs) != 1:
            return False
        function = self.functions.get(outputs[0], "").replace("(", "").replace(")", "")
        return function in (inputs[0], "!" + inputs[0])

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        base = pin.split("[")[0]
        return self.directions.get(base)


def clock_pin_energy(cell, pin, slew):
    """Internal energy models of a clock pin: (condition, mean energy of a transition in pJ)."""
    group = cell.pin_groups.get(pin)
    if group is None:
        raise BreakdownError(f"{cell.name}: no pin {pin} in the Liberty")
    models = []
    for power in group.find("internal_power"):
        edge = []
        for kind in ("rise_power", "fall_power"):
            tables = power.find(kind)
            edge.append(table_value(tables[0], slew) if tables else 0.0)
        models.append((power.attributes.get("when"), sum(edge) / 2))
    if not models:
        raise BreakdownError(f"{cell.name}: no internal power on pin {pin}")
    return models


def condition_duty(when, duty):
    """Probability of a Liberty condition from the pins' duties, taken as independent."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&|+^']|1|0", when)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = 1 - primary()
        elif token == "(":
            value = expression()
            position += 1
        elif token in ("0", "1"):
            value = float(token)
        elif token in duty:
            value = duty[token]
        else:
            raise BreakdownError(f"condition {when!r}: no activity on {token} of {sorted(duty)}")
        while position < len(tokens) and tokens[position] == "'":
            value = 1 - value
            position += 1
        return value

    def product():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] not in ("+", "|", ")"):
            if tokens[position] in ("*", "&"):
                position += 1
            value *= primary()
        return value

    def expression():
        nonlocal position
        value = product()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            other = product()
            value = value + other - value * other
        return value

    value = expression()
    if position != len(tokens):
        raise BreakdownError(f"cannot parse condition {when!r}")
    return value


def table_value(table, slew):
    values = [float(v) for v in " ".join(table.attributes.get("values", [])).replace(",", " ").split()]
    index = table.attributes.get("index_1")
    if not index:
        if len(values) != 1:
            raise BreakdownError(f"power table {table.args} without index")
        return values[0]
    points = [float(v) for v in " ".join(index).replace(",", " ").split()]
    if len(points) != len(values):
        raise BreakdownError(f"power table {table.args}: {len(points)} points against {len(values)} values")
    if slew <= points[0]:
        return values[0]
    for left, right, low, high in zip(points, points[1:], values, values[1:]):
        if slew <= right:
            return low + (high - low) * (slew - left) / (right - left)
    return values[-1]


def read_cells(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        libraries = root.find("library")
        if not libraries:
            raise BreakdownError(f"{path}: no library group")
        for cell in libraries[0].find("cell"):
            cells[cell.args[0]] = Cell(cell.args[0], cell, path)
    return cells


# netlist

VERILOG_TOKEN = re.compile(r"\\\S+|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[().,;:{}\[\]=]|\S")


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


def parse_netlist(path, module_name):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    position = 0
    modules = {}
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = tokens[position + 1]
        end = position
        while tokens[end] != "endmodule":
            end += 1
        modules[name] = tokens[position:end]
        position = end + 1
    if module_name not in modules:
        raise BreakdownError(f"{path}: no module {module_name} (found {', '.join(modules) or 'none'})")
    tokens = modules[module_name]
    position = tokens.index(";") + 1
    ranges = {}
    ports = {}
    aliases = []
    instances = {}

    def statement_end(index):
        while tokens[index] != ";":
            index += 1
        return index

    def expand(expression):
        bits = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d+'", token):
                bits.append("const")
                index += 1
                continue
            name = token[1:] if token.startswith("\\") else token
            if index + 1 < len(expression) and expression[index + 1] == "[":
                close = expression.index("]", index)
                inner = expression[index + 2:close]
                if ":" in inner:
                    high, low = int(inner[0]), int(inner[2])
                    step = 1 if high >= low else -1
                    bits += [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
                else:
                    bits.append(f"{name}[{inner[0]}]")
                index = close + 1
                continue
            if name in ranges:
                high, low = ranges[name]
                step = 1 if high >= low else -1
                bits += [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
            else:
                bits.append(name)
            index += 1
        return bits

    while position < len(tokens):
        token = tokens[position]
        end = statement_end(position)
        words = tokens[position:end]
        if token in ("input", "output", "inout", "wire"):
            names = words[1:]
            bounds = None
            if names and names[0] == "[":
                bounds = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                name = name[1:] if name.startswith("\\") else name
                if bounds:
                    ranges[name] = bounds
                if token != "wire":
                    ports[name] = token
        elif token == "assign":
            equal = words.index("=")
            left = expand(words[1:equal])
            right = expand(words[equal + 1:])
            if len(left) != len(right):
                raise BreakdownError(f"{path}: assign of unequal widths: {' '.join(words)}")
            aliases += list(zip(left, right))
        else:
            if len(words) < 3 or words[2] != "(":
                raise BreakdownError(f"{path}: cannot parse statement {' '.join(words[:6])}")
            name = words[1][1:] if words[1].startswith("\\") else words[1]
            instance = Instance(name, words[0])
            index = 3
            while index < len(words):
                if words[index] == ".":
                    pin = words[index + 1]
                    depth = 0
                    start = index + 2
                    close = start
                    while True:
                        if words[close] == "(":
                            depth += 1
                        elif words[close] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        close += 1
                    instance.pins[pin] = expand(words[start + 1:close])
                    index = close + 1
                else:
                    index += 1
            instances[name] = instance
        position = end + 1

    for name, (high, low) in ranges.items():
        if name in ports:
            ports.update({f"{name}[{bit}]": ports[name] for bit in range(min(high, low), max(high, low) + 1)})
    return instances, ports, aliases


# inputs of the sign-off folder

def read_figures(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise BreakdownError(f"missing {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError(f"{path}: no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_table(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise BreakdownError(f"missing {path}")
    rows = {}
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot parse {line.strip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-5 * abs(values[3]) + 1e-15:
                raise BreakdownError(f"{path}:{number}: parts do not add up to the total")
            if fields[0] in rows:
                raise BreakdownError(f"{path}:{number}: instance {fields[0]} twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise BreakdownError(f"{path}: no rows")
    return rows


def read_libraries(folder):
    path = folder / "power" / "power.tcl"
    if not path.is_file():
        raise BreakdownError(f"missing {path}")
    found = re.search(r"set ::so::libs \[list (.*)\]", path.read_text())
    if not found:
        raise BreakdownError(f"{path}: no library list")
    libraries = [Path(name) for name in re.findall(r'"([^"]+)"', found.group(1))]
    for library in libraries:
        if not library.is_file():
            raise BreakdownError(f"missing {library}")
    return libraries


def read_clocks(folder):
    path = folder / "power" / "mode.sdc"
    if not path.is_file():
        raise BreakdownError(f"missing {path}")
    clocks = re.findall(r"create_clock\s.*\[get_ports\s+\{?([^}\]\s]+)\}?\]", path.read_text())
    if not clocks:
        raise BreakdownError(f"{path}: no clock on a port")
    return clocks


def read_activity(folder, wanted):
    path = folder / "activity" / "activity.tcl"
    if not path.is_file():
        raise BreakdownError(f"missing {path}")
    density = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with path.open() as handle:
        for line in handle:
            if not line.startswith('set "::so::activity('):
                continue
            found = pattern.match(line.rstrip("\n"))
            if not found:
                raise BreakdownError(f"{path}: cannot parse {line.strip()!r}")
            name = found.group(1).replace("\\", "")
            if name in wanted:
                density[name] = (float(found.group(2)), float(found.group(3)))
    return density


# grouping

def hierarchy_unit(name):
    if name.startswith("spare_"):
        return SPARES
    if "." not in name:
        return None
    head = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "", head)


def breakdown(folder, netlist, module, partition_folder, partition_cell, slew):
    figures = read_figures(folder)
    table = read_table(folder)
    cells = read_cells(read_libraries(folder))
    clocks = read_clocks(folder)
    instances, ports, aliases = parse_netlist(netlist, module)

    missing = sorted(set(table) ^ set(instances))
    missing = [name for name in missing if name in instances or table[name][0] not in cells
               or cells[table[name][0]].outputs()]
    if missing:
        raise BreakdownError(f"{len(missing)} instances differ between the table and the netlist, "
                             f"for example {missing[0]}")
    for name, instance in instances.items():
        if instance.cell not in cells:
            raise BreakdownError(f"{netlist}: cell {instance.cell} of {name} is in no Liberty")
        if table[name][0] != instance.cell:
            raise BreakdownError(f"{name}: {table[name][0]} in the table, {instance.cell} in the netlist")

    # connectivity, assign statements joined
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, instance in instances.items():
        cell = cells[instance.cell]
        for pin, nets in instance.pins.items():
            direction = cell.direction(pin)
            if direction is None:
                raise BreakdownError(f"{name}: pin {pin} not in the Liberty of {cell.name}")
            for bit, net in enumerate(nets):
                if net == "const":
                    continue
                net = root(net)
                pin_name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                if direction == "output":
                    drivers[net] = (name, pin_name)
                else:
                    sinks[net].append((name, pin_name))
    port_sinks = {root(net) for net, direction in ports.items() if direction == "output"}

    # clock tree from the clock ports
    tree = {}
    clocked = {}
    stray = []
    front = [(root(clock), False) for clock in clocks]
    seen = set()
    while front:
        net, gated = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in sinks.get(net, []):
            cell = cells[instances[name].cell]
            if cell.buffer and name not in tree:
                tree[name] = "tree_below" if gated else "tree_above"
                front += [(root(n), gated) for n in instances[name].pins[cell.outputs()[0]]]
            elif cell.clock_gate and pin in cell.clock_pins:
                tree[name] = "gates"
                front += [(root(n), True) for out in cell.outputs() for n in instances[name].pins.get(out, [])]
            elif pin in cell.clock_pins or cell.memory or cell.name == partition_cell:
                clocked[name] = gated
            else:
                stray.append(f"{name}.{pin}")
    if stray:
        raise BreakdownError(f"clock reaches {len(stray)} pins that are no clock pins, for example {stray[0]}")

    registers = {name for name, instance in instances.items() if cells[instance.cell].register}
    unclocked = sorted(name for name in registers if name not in clocked and hierarchy_unit(name) != SPARES)
    if unclocked:
        raise BreakdownError(f"{len(unclocked)} registers not reached from a clock port, for example {unclocked[0]}")

    # units: by name, the tree by the units that it feeds, logic by its fan-out
    unit = {}
    for name, instance in instances.items():
        cell = cells[instance.cell]
        by_name = hierarchy_unit(name)
        if by_name:
            unit[name] = by_name
        elif cell.register and name not in tree:
            unit[name] = OWN
        elif cell.memory or cell.name == partition_cell:
            unit[name] = name
        elif not cell.outputs():
            unit[name] = PHYSICAL

    def fanout(name):
        instance = instances[name]
        cell = cells[instance.cell]
        for out in cell.outputs():
            for net in instance.pins.get(out, []):
                if net == "const":
                    continue
                net = root(net)
                for sink, _ in sinks.get(net, []):
                    yield sink
                if net in port_sinks:
                    yield None

    def settle(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in unit or (name in settling and not expanded):
                continue
            following = list(fanout(name))
            if not expanded:
                stack.append((name, True))
                stack += [(sink, False) for sink in following if sink is not None and sink not in unit
                          and sink not in settling]
                settling.add(name)
                continue
            votes = collections.Counter(unit.get(sink, OWN) if sink is not None else OWN for sink in following)
            votes.pop(PHYSICAL, None)
            votes.pop(SPARES, None)
            if not votes:
                unit[name] = OWN
            else:
                best = max(votes.values())
                unit[name] = sorted(u for u, v in votes.items() if v == best and u != OWN)[0] \
                    if any(u != OWN and v == best for u, v in votes.items()) else OWN
            settling.discard(name)

    settling = set()
    for name in tree:
        if tree[name] != "tree_above" and name not in unit:
            unit[name] = OWN
    for name in instances:
        if name not in unit and name not in tree:
            settle(name)

    # the tree: a cell that feeds one unit only belongs to it
    feeds = {}

    def feeds_of(name):
        if name in feeds:
            return feeds[name]
        result = set()
        stack = [name]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if current != name and current not in tree:
                result.add(unit[current])
                continue
            if current != name and tree[current] == "gates":
                result.add(unit[current])
                continue
            stack += [sink for sink in fanout(current) if sink is not None]
        feeds[name] = result
        return result

    for name, kind in tree.items():
        if kind == "gates":
            continue
        fed = feeds_of(name) - {PHYSICAL}
        unit[name] = fed.pop() if len(fed) == 1 else SHARED

    # registers split at the clock pin
    clock_pins = {}
    for name in registers:
        cell = cells[instances[name].cell]
        pins = [pin for pin in cell.clock_pins if pin in instances[name].pins]
        if len(pins) != 1:
            raise BreakdownError(f"{name}: {len(pins)} clock pins")
        clock_pins[name] = pins[0]
    wanted = {f"{name}.{pin}" for name in registers for pin in instances[name].pins}
    activity = read_activity(folder, wanted)
    missing = sorted(f"{name}.{pin}" for name, pin in clock_pins.items() if f"{name}.{pin}" not in activity)
    if missing:
        raise BreakdownError(f"no activity on {len(missing)} register clock pins, for example {missing[0]}")
    energy_cache = {}
    clamped = 0
    calibration = [0.0, 0.0]

    def clock_power(name, cell):
        pin = clock_pins[name]
        key = (cell.name, pin)
        if key not in energy_cache:
            energy_cache[key] = clock_pin_energy(cell, pin, slew)
        if activity[f"{name}.{pin}"][0] == 0.0:
            return 0.0
        duty = {}
        for other, nets in instances[name].pins.items():
            if f"{name}.{other}" in activity:
                duty[other] = activity[f"{name}.{other}"][1]
            elif nets == ["const"]:
                duty[other] = 0.0
        energy = sum(value * (condition_duty(when, duty) if when else 1.0) for when, value in energy_cache[key])
        return activity[f"{name}.{pin}"][0] * energy * 1e-12

    groups = collections.defaultdict(float)
    units = collections.defaultdict(float)
    for name, (cell_name, internal, switching, leakage, total) in table.items():
        cell = cells.get(cell_name)
        group_unit = unit.get(name, PHYSICAL)
        if name in tree:
            groups[(group_unit, tree[name])] += total
        elif cell is not None and cell.register:
            clock_part = clock_power(name, cell)
            outputs = [f"{name}.{pin}" for pin in cell.outputs() if f"{name}.{pin}" in activity]
            if outputs and all(activity[pin][0] == 0.0 for pin in outputs) and clock_part > 0.0:
                calibration[0] += clock_part
                calibration[1] += internal
            if clock_part > internal:
                clock_part = internal
                clamped += 1
            groups[(group_unit, "register_clock")] += clock_part
            groups[(group_unit, "register_data")] += total - clock_part
        elif cell is not None and cell.memory:
            groups[(group_unit, "macro")] += total
        elif cell_name == partition_cell:
            groups[(group_unit, "partition")] += total
        else:
            groups[(group_unit, "logic")] += total
        units[group_unit] += total

    table_total = sum(row[4] for row in table.values())
    partitions = sorted(name for name, instance in instances.items() if instance.cell == partition_cell)
    partition_power = 0.0
    if partitions:
        if partition_folder is None:
            raise BreakdownError(f"{len(partitions)} partitions and no partition sign-off folder")
        partition_power = read_figures(partition_folder)["power_mw"] * 1e-3
        for name in partitions:
            groups[(unit[name], "partition")] += partition_power
    grouped = sum(groups.values())
    expected = figures["power_mw"] * 1e-3
    checks = []

    def check(label, value, reference):
        passed = abs(value - reference) <= TOLERANCE * abs(reference)
        checks.append((label, value * 1e3, reference * 1e3, passed))

    check("groups against power_mw", grouped, expected)
    check("table rows against internal + switching + leakage", table_total,
          (figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]) * 1e-3)
    clock_classes = sum(value for (u, kind), value in groups.items() if kind in ("tree_above", "gates", "tree_below"))
    check("clock classes against clock_power_mw", clock_classes, figures["clock_power_mw"] * 1e-3)
    register_classes = sum(value for (u, kind), value in groups.items() if kind.startswith("register"))
    check("registers against sequential_power_mw", register_classes, figures["sequential_power_mw"] * 1e-3)
    macro_classes = sum(value for (u, kind), value in groups.items() if kind in ("macro", "partition"))
    check("macros and partitions against macro_power_mw", macro_classes, figures["macro_power_mw"] * 1e-3)

    return {
        "figures": figures,
        "groups": {f"{u}\t{k}": v * 1e3 for (u, k), v in sorted(groups.items())},
        "checks": checks,
        "clamped": clamped,
        "registers": len(registers),
        "partitions": partitions,
        "partition_power_mw": partition_power * 1e3,
        "clock_cells": collections.Counter(tree.values()),
        "energies_pj": {f"{cell}.{pin}": value for (cell, pin), value in sorted(energy_cache.items())},
        "calibration": [value * 1e3 for value in calibration],
    }


def render(result, level, slew):
    groups = collections.defaultdict(dict)
    for key, value in result["groups"].items():
        unit_name, kind = key.split("\t")
        groups[unit_name][kind] = value
    kinds = [(key, label) for key, label in CLASSES
             if any(key in row for row in groups.values())]
    order = sorted(groups, key=lambda name: -sum(groups[name].values()))
    total = sum(sum(row.values()) for row in groups.values())
    lines = [f"{level}: power by unit and class (mW)", ""]
    header = ["unit"] + [label for _, label in kinds] + ["total", "share"]
    rows = []
    for name in order:
        row = groups[name]
        rows.append([name] + [f"{row[key]:.3f}" if key in row else "" for key, _ in kinds]
                    + [f"{sum(row.values()):.3f}", f"{100 * sum(row.values()) / total:.1f}%"])
    sums = [sum(groups[name].get(key, 0.0) for name in groups) for key, _ in kinds]
    rows.append(["total"] + [f"{value:.3f}" for value in sums] + [f"{total:.3f}", "100.0%"])
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.append(f"register clock pins are an estimate from the typical Liberty at a clock slew of {slew} ns "
                 f"and sign-off's pin activities; {result['clamped']} of {result['registers']} registers "
                 "held at their internal power")
    estimate, internal = result["calibration"]
    if internal:
        lines.append(f"on the registers whose outputs never toggle the estimate is {estimate:.4f} mW "
                     f"against {internal:.4f} mW of internal power in the table ({estimate / internal:.3f})")
    for label, value, reference, passed in result["checks"]:
        lines.append(f"{'PASS' if passed else 'FAIL'} {label}: {value:.4f} against {reference:.4f} mW")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off folder of the level")
    parser.add_argument("--netlist", type=Path, required=True, help="routed netlist of the level")
    parser.add_argument("--module", required=True, help="module of the level in the netlist")
    parser.add_argument("--partition-signoff", type=Path, help="sign-off folder of the partition, at a top")
    parser.add_argument("--partition-cell", default="sct_partition")
    parser.add_argument("--clock-slew", type=float, default=0.2, help="ns, for the clock-pin energy")
    parser.add_argument("--level", help="name in the table's title")
    parser.add_argument("--json", type=Path, help="write the groups here")
    parser.add_argument("--table", type=Path, help="write the table here")
    args = parser.parse_args()

    try:
        result = breakdown(args.signoff, args.netlist, args.module, args.partition_signoff,
                           args.partition_cell, args.clock_slew)
    except (OSError, BreakdownError, json.JSONDecodeError) as error:
        print(f"power_breakdown: FAIL: {error}")
        return 1
    text = render(result, args.level or args.module, args.clock_slew)
    sys.stdout.write(text)
    if args.table:
        args.table.parent.mkdir(parents=True, exist_ok=True)
        args.table.write_text(text)
    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        result["clock_cells"] = dict(result["clock_cells"])
        args.json.write_text(json.dumps(result, indent=1) + "\n")
    failed = [label for label, _, _, passed in result["checks"] if not passed]
    if failed:
        print(f"power_breakdown: FAIL: {'; '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
