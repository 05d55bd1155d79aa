import json
import re
import subprocess
from pathlib import Path

KIT_VERILOG = Path("/opt/orfs/flow/platforms/ihp-sg13g2/verilog")
GATE_MODULE = "sct_clock_gate"
FLOPS = {"$dff", "$adff", "$aldff"}


def word(value, width=32):
    return format(value, "0{}b".format(width))


def macro_boxes(path):
    # port lists of the kit's SRAM models, as black boxes for the proofs
    boxes = []
    for model in sorted(KIT_VERILOG.glob("RM_IHPSG13_1P_*_bm_bist.v")):
        head = model.read_text().split("`ifdef")[0]
        found = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*)", head, re.S)
        if not found:
            raise SystemExit("no port list in {}".format(model))
        boxes.append("(* blackbox *)\nmodule {}({});{}\nendmodule\n".format(*found.groups()))
    gate = ("(* blackbox *)\nmodule {} (input clk, input enable, input test_enable, "
            "output gated_clk);\nendmodule\n".format(GATE_MODULE))
    path.write_text("\n".join(boxes) + gate)


def elaborate(rtl_dir, top, work, name, extra=(), boxed=()):
    # flat word-level netlist of one module, clock gates and macros kept as cells
    work.mkdir(parents=True, exist_ok=True)
    boxes = work / "boxes.v"
    if not boxes.exists():
        macro_boxes(boxes)
    sources = sorted(Path(rtl_dir).glob("*.sv"))
    sources = [s for s in sources if s.name == "sct_pkg.sv"] + \
        [s for s in sources if s.name not in ("sct_pkg.sv", GATE_MODULE + ".sv")]
    sources += [Path(e) for e in extra]
    stubs = []
    for box in boxed:
        # a level below, as a black box with its ports
        stub = work / "{}_{}.v".format(name, box)
        run_yosys(work, "{}_{}".format(name, box), [
            "read_verilog {}".format(boxes),
            "read_slang --no-implicit-memories {} --top {}".format(" ".join(str(s.resolve()) for s in sources), box),
            "hierarchy -top {}".format(box),
            "write_json {}.json".format(stub),
        ], rtl_dir, box)
        ports = json.loads(Path("{}.json".format(stub)).read_text())["modules"][box]["ports"]
        stub.write_text("(* blackbox *)\nmodule {} (\n{}\n);\nendmodule\n".format(box, ",\n".join(
            "  {} [{}:0] {}".format(d["direction"], len(d["bits"]) - 1, port) for port, d in ports.items())))
        stubs.append(stub)
        sources = [s for s in sources if s.name != box + ".sv"]
    netlist = work / (name + ".json")
    script = work / (name + ".ys")
    script.write_text("\n".join([
        "read_verilog {}".format(boxes),
        "".join("read_verilog {}\n".format(stub) for stub in stubs) +
        "read_slang --no-implicit-memories {} --top {}".format(" ".join(str(s.resolve()) for s in sources), top),
        "hierarchy -top {}".format(top),
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "dffunmap",
        "opt_clean",
        "write_json {}".format(netlist),
    ]) + "\n")
    log = work / (name + ".log")
    with open(log, "w") as out:
        status = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=out, stderr=subprocess.STDOUT,
                                env={"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin"})
    if status.returncode != 0:
        raise SystemExit("elaboration of {} from {} failed, see {}".format(top, rtl_dir, log))
    return Netlist(json.loads(netlist.read_text()), top)


def run_yosys(work, name, commands, rtl_dir, top):
    script = work / (name + ".ys")
    script.write_text("\n".join(commands) + "\n")
    log = work / (name + ".log")
    with open(log, "w") as out:
        status = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=out, stderr=subprocess.STDOUT,
                                env={"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin"})
    if status.returncode != 0:
        raise SystemExit("elaboration of {} from {} failed, see {}".format(top, rtl_dir, log))


class Netlist:
    def __init__(self, design, top):
        self.module = design["modules"][top]
        self.cells = self.module["cells"]
        self.netnames = self.module["netnames"]
        self.count = 0
        bits = [0]
        for net in self.netnames.values():
            bits += [b for b in net["bits"] if isinstance(b, int)]
        self.next_bit = max(bits) + 1
        self.index()

    def index(self):
        self.drivers = {}
        for port, data in self.module["ports"].items():
            if data["direction"] == "input":
                for i, bit in enumerate(data["bits"]):
                    self.drivers[bit] = ("<input>", port, i)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for i, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, port, i)

    def net(self, name):
        if name not in self.netnames:
            raise SystemExit("no net {} in {}".format(name, self.module_name()))
        return list(self.netnames[name]["bits"])

    def module_name(self):
        return self.module.get("attributes", {}).get("top", "the model")

    def name_of(self, bits):
        # the public net that carries exactly these bits
        for name, net in self.netnames.items():
            if net["bits"] == bits and not net.get("hide_name"):
                return name
        for name, net in self.netnames.items():
            if not net.get("hide_name") and all(b in net["bits"] for b in bits):
                first = net["bits"].index(bits[0])
                if net["bits"][first:first + len(bits)] == bits:
                    return "{}[{}:{}]".format(name, first + len(bits) - 1, first)
        return None

    def fresh(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add(self, kind, params, inputs, outputs, name=None):
        self.count += 1
        name = name or "$proof${}".format(self.count)
        directions = {p: "input" for p in inputs}
        directions.update({p: "output" for p in outputs})
        connections = dict(inputs)
        connections.update(outputs)
        self.cells[name] = {"hide_name": 0 if name[0] != "$" else 1, "type": kind,
                            "parameters": {k: word(v) for k, v in params.items()},
                            "attributes": {}, "port_directions": directions, "connections": connections}
        for port, bits in outputs.items():
            for i, bit in enumerate(bits):
                self.drivers[bit] = (name, port, i)
        return name

    def binary(self, kind, a, b, width=1):
        y = self.fresh(width)
        self.add(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": width},
                 {"A": a, "B": b}, {"Y": y})
        return y

    def unary(self, kind, a, width=1):
        y = self.fresh(width)
        self.add(kind, {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": width}, {"A": a}, {"Y": y})
        return y

    def and_(self, *terms):
        terms = [t for t in terms if t != ["1"]]
        if not terms:
            return ["1"]
        if len(terms) == 1:
            return terms[0]
        return self.unary("$reduce_and", [t[0] for t in terms])

    def or_(self, *terms):
        terms = [t for t in terms if t != ["0"]]
        if not terms:
            return ["0"]
        if len(terms) == 1:
            return terms[0]
        return self.unary("$reduce_or", [t[0] for t in terms])

    def not_(self, a):
        return self.unary("$logic_not", a)

    def eq(self, a, b):
        return self.binary("$eq", a, b)

    def ne(self, a, b):
        return self.binary("$ne", a, b)

    def is_value(self, a, value):
        return self.eq(a, [str((value >> i) & 1) for i in range(len(a))])

    def mux(self, a, b, s):
        y = self.fresh(len(a))
        self.add("$mux", {"WIDTH": len(a)}, {"A": a, "B": b, "S": s}, {"Y": y})
        return y

    def past(self, d):
        q = self.fresh(len(d))
        self.add("$ff", {"WIDTH": len(d)}, {"D": d}, {"Q": q})
        return q

    def latch(self, enable, d, polarity):
        q = self.fresh(len(d))
        self.add("$dlatch", {"WIDTH": len(d), "EN_POLARITY": polarity}, {"EN": enable, "D": d}, {"Q": q})
        return q

    def anyseq(self, y):
        self.add("$anyseq", {"WIDTH": len(y)}, {}, {"Y": y})

    def initstate(self):
        if not hasattr(self, "_init"):
            self._init = self.fresh(1)
            self.add("$initstate", {}, {}, {"Y": self._init})
        return self._init

    def check(self, kind, name, condition, enable=("1",)):
        self.add(kind, {}, {"A": condition, "EN": list(enable)}, {}, name=name)

    # flops and their clocks

    def flops(self):
        found = []
        for name, cell in self.cells.items():
            if cell["type"] in FLOPS:
                found.append((name, cell))
            elif cell["type"].startswith("$") and ("dff" in cell["type"] or "dlatch" in cell["type"]
                                                  or cell["type"] in ("$ff", "$sr")):
                raise SystemExit("flop {} of type {} is not handled".format(name, cell["type"]))
        return found

    def gates(self):
        return {name: cell for name, cell in self.cells.items() if cell["type"] == GATE_MODULE}

    def clock_path(self, bit):
        # gates from the register up to the root clock, nearest first
        chain = []
        while True:
            driver = self.drivers.get(bit)
            if driver is None:
                raise SystemExit("clock bit {} has no driver".format(bit))
            cell, port, _ = driver
            if cell == "<input>":
                return chain, port
            if self.cells[cell]["type"] == GATE_MODULE and port == "gated_clk":
                chain.append(cell)
                bit = self.cells[cell]["connections"]["clk"][0]
                continue
            raise SystemExit("clock of a register passes through {} ({})".format(cell, self.cells[cell]["type"]))

    def flop_parts(self, cell):
        conn = cell["connections"]
        params = cell["parameters"]
        polarity = int(params["CLK_POLARITY"], 2)
        if cell["type"] == "$adff":
            active = self.eq(conn["ARST"], [str(int(params["ARST_POLARITY"], 2))])
        elif cell["type"] == "$aldff":
            active = self.eq(conn["ALOAD"], [str(int(params["ALOAD_POLARITY"], 2))])
        else:
            active = None
        return conn["D"], conn["Q"], conn["CLK"][0], polarity, active

    def model_gates(self):
        # the cell: a latch open while its clock is low, and an AND
        opened = {}
        for name, cell in list(self.gates().items()):
            conn = cell["connections"]
            enable = self.or_(conn["enable"], conn["test_enable"])
            opened[name] = self.latch(conn["clk"], enable, 0)
            del self.cells[name]
            self.add("$and", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                     {"A": conn["clk"], "B": opened[name]}, {"Y": conn["gated_clk"]}, name=name)
        return opened

    def macros(self):
        return {name: cell for name, cell in self.cells.items()
                if cell["type"].startswith("RM_IHPSG13") or cell["type"].startswith("sct_")
                and cell["type"] != GATE_MODULE}

    def free_macro_outputs(self, names=None):
        for name, cell in list(self.macros().items()):
            if names is not None and name not in names:
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "output":
                    self.anyseq(bits)
            del self.cells[name]

    def drop_outputs(self):
        ports = self.module["ports"]
        for port in [p for p, d in ports.items() if d["direction"] != "input"]:
            del ports[port]

    def write(self, path, top="proof"):
        design = {"creator": "gate_proof", "modules": {top: self.module}}
        Path(path).write_text(json.dumps(design))


def merge(gold, gate):
    # one module with both copies, inputs shared, names prefixed
    offset = gold.next_bit
    shared = {}
    gold_ports = {p: d for p, d in gold.module["ports"].items()}
    for port, data in gate.module["ports"].items():
        mate = gold_ports.get(port)
        if mate is None or mate["direction"] != data["direction"] or len(mate["bits"]) != len(data["bits"]):
            raise SystemExit("port {} differs between the two designs".format(port))
        if data["direction"] == "input":
            for a, b in zip(mate["bits"], data["bits"]):
                shared[b] = a
    for port in gold_ports:
        if port not in gate.module["ports"]:
            raise SystemExit("port {} is missing in the new design".format(port))

    def move(bits):
        return [shared.get(b, b + offset) if isinstance(b, int) else b for b in bits]

    module = {"attributes": {}, "ports": {}, "cells": {}, "netnames": {}}
    for port, data in gold.module["ports"].items():
        module["ports"][port] = dict(data)
    for prefix, source, mapping in (("gold.", gold, lambda b: b), ("gate.", gate, move)):
        for name, cell in source.cells.items():
            copy = dict(cell)
            copy["connections"] = {p: mapping(bits) for p, bits in cell["connections"].items()}
            module["cells"][prefix + name] = copy
        for name, net in source.netnames.items():
            copy = dict(net)
            copy["bits"] = mapping(net["bits"])
            module["netnames"][prefix + name] = copy
    for port, data in gold.module["ports"].items():
        module["netnames"][port] = {"hide_name": 0, "bits": data["bits"], "attributes": {}}
    merged = Netlist({"modules": {"miter": module}}, "miter")
    merged.next_bit = max(merged.next_bit, gate.next_bit + offset + 1)
    return merged, move
