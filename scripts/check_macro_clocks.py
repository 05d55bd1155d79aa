#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def liberty_cells(paths):
    """cell name -> (output pins, input pins, is a buffer or inverter)"""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            outputs, inputs = set(), set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)", body, re.S):
                (outputs if pin.group(3) == "output" else inputs).add(pin.group(1))
            functions = re.findall(r"function\s*:\s*\"([^\"]+)\"", body)
            simple = len(inputs) == 1 and len(outputs) == 1 and len(functions) == 1 and \
                functions[0].replace(" ", "").lstrip("!").strip("()").lstrip("!") in inputs
            cells[name] = (outputs, inputs, simple)
    return cells


def read_netlist(paths, module):
    """instances of one module: name -> (cell, {pin: net})"""
    for path in paths:
        text = Path(path).read_text()
        for found in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.S | re.M):
            if found.group(1) != module:
                continue
            body = found.group(2)
            ports = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M))
            instances = {}
            for match in INSTANCE.finditer(body):
                cell, name, pins = match.groups()
                if cell in ("input", "output", "wire", "inout", "assign"):
                    continue
                instances[name.strip()] = (cell, dict(CONNECTION.findall(pins)))
            return ports, instances
    raise SystemExit(f"FAIL no module {module} in {' '.join(paths)}")


def main():
    parser = argparse.ArgumentParser(description="each macro's clock pin reaches a clock port through buffers and inverters only")
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--module", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", required=True, help="regular expression of the macros' cell names")
    parser.add_argument("--pin", required=True, help="the macros' clock pin")
    parser.add_argument("--clock", required=True, help="the clock port")
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    ports, instances = read_netlist(args.netlist, args.module)
    drivers = {}
    for name, (cell, pins) in instances.items():
        outputs = cells.get(cell, (set(), set(), False))[0]
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (name, cell, pins)

    macros = [(name, pins) for name, (cell, pins) in instances.items() if re.fullmatch(args.macro, cell)]
    if not macros:
        print(f"FAIL no instance of {args.macro} in {args.module}")
        return 1
    failures = 0
    for name, pins in sorted(macros):
        net = pins.get(args.pin)
        path = []
        while net is not None and net != args.clock:
            if net in ports:
                break
            if net not in drivers:
                path.append(f"{net} (no driver)")
                break
            driver, cell, driver_pins = drivers[net]
            simple = cells[cell][2]
            path.append(f"{driver} ({cell})")
            if not simple:
                break
            net = driver_pins.get(next(iter(cells[cell][1])))
        if net == args.clock:
            print(f"pass {name}: {args.pin} from {args.clock} through {len(path)} buffers and inverters")
        else:
            failures += 1
            print(f"FAIL {name}: {args.pin} does not come from {args.clock} through buffers and inverters alone: "
                  f"{' <- '.join(path) or net}")
    if failures:
        print(f"macro clocks: {failures} of {len(macros)} macros gated or off the clock")
        return 1
    print(f"macro clocks: {len(macros)} macros on the ungated {args.clock}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
