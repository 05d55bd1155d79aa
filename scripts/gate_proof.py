#!/usr/bin/env python3
import argparse
import copy
import json
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import yaml

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_proof_netlist import elaborate, merge  # noqa: E402

GATE_ENGINE = "smtbmc yices"
EQUIV_ENGINE = "smtbmc yices"


def safe(name):
    return re.sub(r"[^A-Za-z0-9_]+", "_", name).strip("_")


def register_name(net, name, cell):
    if "$driver$" in name:
        return name.replace("$driver$", "")
    return net.name_of(cell["connections"]["Q"]) or name


def registers(net):
    # every register with the gates on its clock, nearest first
    found = {}
    for name, cell in net.flops():
        chain, root = net.clock_path(cell["connections"]["CLK"][0])
        found[register_name(net, name, cell)] = (name, cell, chain, root)
    return found


def environment(net, clock, reset, hold_low, free=(), reset_cycles=16):
    # one step is half a clock period: the clock toggles every step, starts
    # low, and inputs move only at a rising edge, as registers drive them.
    # A reset is held for a number of rising edges, as the specification's
    # minimum length is longer still.
    init = net.initstate()
    clock_bits = net.net(clock)
    last_clock = net.past(clock_bits)
    net.check("$assume", "env_clock_toggles", net.or_(init, net.ne(clock_bits, last_clock)))
    net.check("$assume", "env_clock_starts_low", net.or_(net.not_(init), net.not_(clock_bits)))
    rose = net.and_(clock_bits, net.not_(last_clock))
    for port, data in net.module["ports"].items():
        if data["direction"] != "input" or port == clock or port in free:
            continue
        bits = data["bits"]
        if port in hold_low:
            net.check("$assume", "env_{}_low".format(port), net.is_value(bits, 0))
            continue
        net.check("$assume", "env_{}_steady".format(port), net.or_(init, rose, net.eq(bits, net.past(bits))))
    if reset:
        asserted = net.not_(net.net(reset))
        net.check("$assume", "env_reset_at_start", net.or_(net.not_(init), asserted))
        history = []
        stage = net.past(asserted)
        for _ in range(reset_cycles):
            held = net.fresh(1)
            net.add("$ff", {"WIDTH": 1}, {"D": net.mux(held, stage, rose)}, {"Q": held})
            net.check("$assume", "env_reset_start_{}".format(len(history)), net.or_(net.not_(init), net.not_(held)))
            history.append(held)
            stage = held
        released = net.and_(net.not_(asserted), net.past(asserted))
        net.check("$assume", "env_reset_length", net.or_(init, net.not_(released), net.and_(*history)))
    return clock_bits


def write_sby(folder, mode, depth, timeout, engine, multiclock):
    (folder / "proof.sby").write_text("\n".join([
        "[options]",
        "mode {}".format(mode),
        "depth {}".format(depth),
        "multiclock {}".format("on" if multiclock else "off"),
        "timeout {}".format(timeout),
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        "read_json model.json",
        "prep -top proof",
        "",
        "[files]",
        "model.json",
        "",
    ]))


SOLVERS = threading.BoundedSemaphore(4)


def run_sby(folder):
    with SOLVERS:
        return run_sby_now(folder)


def run_sby_now(folder):
    started = time.time()
    shutil.rmtree(folder / "proof", ignore_errors=True)
    with open(folder / "sby.out", "w") as out:
        subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, stdout=out, stderr=subprocess.STDOUT)
    seconds = time.time() - started
    status_file = folder / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    text = (folder / "sby.out").read_text()
    failed = sorted(set(re.findall(r"Assert failed in proof: (\S+)", text)))
    return status, failed, seconds


def finish(folder, name, status, failed, seconds, properties, note):
    result = {"status": status, "seconds": round(seconds, 1), "failed": failed, "properties": properties}
    (folder / "result.json").write_text(json.dumps(result, indent=1) + "\n")
    line = "{}: {} in {:.0f} s, {}".format(name, status, seconds, note)
    if failed:
        line += "; failed {}".format(" ".join(failed))
    return line, result


# invariants, written as expressions over registers and nets:
# names, name[bit], integers, ( ), !, ==, !=, <, <=, >, >=, &, |, ->; a
# register's name.next is its next-state input

TOKEN = re.compile(r"\s*(->|==|!=|<=|>=|[<>!&|()]|\d+|[A-Za-z_][\w.$]*(?:\[\d+\])*(?:\.[A-Za-z_][\w$]*(?:\[\d+\])*)*)")


def invariant(net, regs, text, prefix="", gates=None):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise SystemExit("cannot read invariant {} at {}".format(text, text[position:]))
        tokens.append(found.group(1))
        position = found.end()
    tokens.append(None)

    def peek():
        return tokens[0]

    def take():
        return tokens.pop(0)

    def boolean(bits):
        return bits if len(bits) == 1 else net.unary("$reduce_or", bits)

    def operand():
        token = take()
        if token == "(":
            value = implication()
            if take() != ")":
                raise SystemExit("unbalanced invariant {}".format(text))
            return value
        if token == "!":
            return net.not_(boolean(operand()))
        if token.isdigit():
            return ("const", int(token))
        return name(token)

    def name(token):
        if gates and token.endswith(".open") and token[:-len(".open")] in gates:
            return gates[token[:-len(".open")]]
        if token in regs:
            return regs[token][1]["connections"]["Q"]
        if token.endswith(".next") and token[:-len(".next")] in regs:
            return regs[token[:-len(".next")]][1]["connections"]["D"]
        if prefix + token in net.netnames:
            return net.net(prefix + token)
        found = re.fullmatch(r"(.+)\[(\d+)\]", token)
        if found:
            base = found.group(1)
            offset = net.netnames[prefix + base].get("offset", 0) if prefix + base in net.netnames else 0
            bits = name(base)
            index = int(found.group(2)) - offset
            if not 0 <= index < len(bits):
                raise SystemExit("bit {} is outside {} in invariant {}".format(found.group(2), base, text))
            return [bits[index]]
        raise SystemExit("no register or net {} in invariant {}".format(token, text))

    def compare():
        left = operand()
        while peek() in ("==", "!=", "<", "<=", ">", ">="):
            kind = take()
            right = operand()
            if isinstance(right, tuple):
                right = [str((right[1] >> i) & 1) for i in range(len(left))]
            left = net.binary({"==": "$eq", "!=": "$ne", "<": "$lt", "<=": "$le", ">": "$gt", ">=": "$ge"}[kind],
                              left, right)
        return left

    def conjunction():
        left = boolean(compare())
        while peek() == "&":
            take()
            left = net.and_(left, boolean(compare()))
        return left

    def disjunction():
        left = conjunction()
        while peek() == "|":
            take()
            left = net.or_(left, conjunction())
        return left

    def implication():
        left = disjunction()
        if peek() == "->":
            take()
            return net.or_(net.not_(left), implication())
        return left

    value = implication()
    if peek() is not None:
        raise SystemExit("cannot read invariant {} at {}".format(text, peek()))
    return value


# wide arithmetic as any function that gives the same result for the same
# operands in consecutive steps: what the gate proofs need of it, since a
# held register's operands are held too; a proof on this model holds for the
# design, as every behaviour of the design is one of the model's

ARITHMETIC = ("$mul", "$add", "$sub", "$ge", "$gt", "$le", "$lt", "$shl", "$shr", "$sshr", "$neg")


def abstract_arithmetic(net, width, keep_constant=False):
    count = 0
    init = net.initstate()
    for name, cell in list(net.cells.items()):
        if cell["type"] not in ARITHMETIC:
            continue
        widths = [int(v, 2) for k, v in cell["parameters"].items() if k.endswith("_WIDTH")]
        if max(widths) < width:
            continue
        conn = cell["connections"]
        # a product or shift by a constant is kept as it is: an index such as
        # 32 * ant_i is then a wiring, not a free word, which the induction
        # would otherwise have to carry through a wide selection
        if keep_constant and any(all(isinstance(b, str) for b in conn[p]) for p in ("A", "B") if p in conn):
            continue
        output = conn["Y"]
        del net.cells[name]
        net.anyseq(output)
        operands = conn["A"] + conn.get("B", [])
        same = net.eq(operands, net.past(operands))
        net.check("$assume", "abstract_{}".format(count), net.or_(init, net.not_(same),
                                                                net.eq(output, net.past(output))))
        count += 1
    return count


def moved_invariant(text, prefix):
    if not prefix:
        return text
    return TOKEN.sub(lambda m: m.group(0).replace(m.group(1), prefix + "." + m.group(1))
                     if re.match(r"[A-Za-z_]", m.group(1)) else m.group(0), text)


# gate proofs

def property_label(kind, gate, register):
    return "{}__{}__{}".format(kind, safe(gate), safe(register))


def gate_properties(net, found, new_gates, opened, root_bits, held):
    # wherever revision 2 would load a new value, every new gate above the
    # register is open; a register with an asynchronous clear also needs its
    # new gates open while the clear is held wherever its old gates are
    written = []
    for register, (name, cell, chain, root) in sorted(found.items()):
        new = [g for g in chain if g in new_gates]
        if not new or register in held:
            continue
        d, q, clock_bit, polarity, active = net.flop_parts(cell)
        edge_next = net.is_value(root_bits, 1 - polarity)
        old_open = net.and_(*[opened[g] for g in chain if g not in new_gates])
        change = net.ne(d, q)
        if active is None:
            load = net.and_(edge_next, old_open, change)
        else:
            load = net.and_(edge_next, old_open, change, net.not_(active))
        for gate in new:
            net.check("$assert", property_label("load", gate, register), net.or_(net.not_(load), opened[gate]))
            written.append(("load", gate, register))
            if active is not None:
                clear = net.and_(edge_next, old_open, active)
                net.check("$assert", property_label("reset", gate, register), net.or_(net.not_(clear), opened[gate]))
                written.append(("reset", gate, register))
    return written


def settle_invariants(net, under, held, settle, thresholds):
    # a unit that settles for a count of idle cycles before its gate closes:
    # each register stops changing once the count is at or below its own
    # threshold, which the search below finds
    count = net.net(settle["count"])
    busy = net.net(settle["busy"])
    written = []
    for register, (name, cell, chain, root) in sorted(under.items()):
        limit = thresholds.get(register, 0)
        if register in held or limit <= 0:
            continue
        d, q, clock_bit, polarity, active = net.flop_parts(cell)
        settled = net.binary("$le", count, [str((limit >> i) & 1) for i in range(len(count))])
        condition = net.and_(net.not_(busy), settled)
        if active is not None:
            condition = net.and_(condition, net.not_(active))
        label = "settled__{}".format(safe(register))
        holds = net.or_(net.not_(condition), net.eq(d, q))
        net.check("$assert", label, holds)
        net.netnames[label + "_holds"] = {"hide_name": 0, "bits": holds, "attributes": {}}
        written.append(label)
    return written


def settle_thresholds(config_path, name):
    path = Path(config_path).with_name("rev3_settle.yaml")
    if not path.exists():
        return {}
    return (yaml.safe_load(path.read_text()) or {}).get(name, {})


def gate_model(netlist, found, under, new_gates, held, scope, config, abstract, thresholds=None):
    net = copy.deepcopy(netlist)
    opened = net.model_gates()
    net.free_macro_outputs()
    root_bits = environment(net, scope["clock"], scope.get("reset"), config.get("hold_low", []),
                            scope.get("free", []), config.get("reset_cycles", 16))
    written = gate_properties(net, under, new_gates, opened, root_bits, held)
    for index, text in enumerate(scope.get("invariants", []) or []):
        net.check("$assert", "invariant_{}".format(index), invariant(net, found, text, gates=opened))
    if scope.get("settle"):
        settle_invariants(net, under, held, scope["settle"], thresholds or {})
    if abstract:
        abstract_arithmetic(net, abstract, scope.get("abstract_keeps_constants", False))
    net.drop_outputs()
    return net, written


def failing_in_trace(folder):
    # every candidate that is false in the last step of a trace, not only
    # those that the solver names
    found = set()
    for trace in (folder / "proof" / "engine_0").glob("trace*.vcd"):
        ids = {}
        values = {}
        for line in trace.read_text().splitlines():
            parts = line.split()
            if line.startswith("$var") and len(parts) > 4 and parts[4].endswith("_holds"):
                ids[parts[3]] = parts[4][:-len("_holds")]
            elif line and line[0] in "01" and line[1:] in ids:
                values[ids[line[1:]]] = line[0]
        found |= {name for name, value in values.items() if value == "0"}
    return found


def search_settle(args, folder, new, found, under, new_gates, held, scope, config, abstract):
    # the largest threshold of each register that proves by induction,
    # found by dropping a threshold by one wherever its invariant fails
    length = scope["settle"]["length"]
    thresholds = {r: length - 1 for r in under if r not in held}
    names = {"settled__" + safe(r): r for r in thresholds}
    search = folder / "settle"
    for round_number in range(4 * length):
        search.mkdir(parents=True, exist_ok=True)
        model, _ = gate_model(new, found, under, new_gates, held, scope, config, abstract, thresholds)
        model.write(search / "model.json")
        write_sby(search, "prove", scope.get("depth", 4), scope.get("timeout", config.get("timeout", 600)),
                  GATE_ENGINE, True)
        status, failed, seconds = run_sby(search)
        failed = set(failed) | failing_in_trace(search)
        dropped = [names[f] for f in failed if f in names and thresholds.get(names[f], 0) > 0]
        print("settle search {} round {}: {} in {:.0f} s, {} lowered".format(
            folder.name, round_number, status, seconds, len(dropped)), flush=True)
        if status == "PASS" or not dropped:
            break
        for register in dropped:
            thresholds[register] -= 1
    found_thresholds = {r: c for r, c in sorted(thresholds.items()) if c > 0}
    (folder / "settle_found.yaml").write_text(yaml.safe_dump({folder.name: found_thresholds}, width=100))
    return found_thresholds


def gate_proof(args, name, scope, config):
    folder = Path(args.work) / name
    shutil.rmtree(folder, ignore_errors=True)
    top = scope["top"]
    boxes = scope.get("boxes", [])
    old = elaborate(args.gold_rtl, top, folder, "rev2", boxed=boxes)
    new = elaborate(args.rtl, top, folder, "rev3", boxed=boxes)
    new_gates = sorted(set(new.gates()) - set(old.gates()))
    checked = [g for g in new_gates if any(re.fullmatch(p, g) for p in scope.get("only", [".*"]))]
    held = set(scope.get("held", []) or [])
    found = registers(new)
    lost = sorted(set(registers(old)) - set(found))
    if lost:
        raise SystemExit("{}: registers of revision 2 not found in revision 3: {}".format(name, " ".join(lost)))
    under = {r: v for r, v in found.items() if any(g in checked for g in v[2])}
    for register, (_, _, chain, _) in under.items():
        apart = [g for g in chain if g in new_gates and g not in checked]
        if apart:
            raise SystemExit("{}: {} is under new gates {} that this scope does not prove".format(
                name, register, " ".join(apart)))
    unknown = sorted(held - set(under))
    if unknown:
        raise SystemExit("{}: held registers under no new gate: {}".format(name, " ".join(unknown)))
    with open(folder / "registers.txt", "w") as out:
        for gate in new_gates:
            out.write("gate {}{}\n".format(gate, "" if gate in checked else " (proven in another scope)"))
        for register, (_, _, chain, root) in sorted(under.items()):
            out.write("{} {} under {} from {}\n".format("held" if register in held else "proven", register,
                                                        " < ".join(chain), root))
    if not checked:
        return finish(folder, name, "PASS", [], 0, [], "no new gate in {}".format(top))
    abstract = scope.get("abstract", 0)
    thresholds = settle_thresholds(args.config, name)
    if getattr(args, "search_settle", False) and scope.get("settle"):
        thresholds = search_settle(args, folder, new, found, under, new_gates, held, scope, config, abstract)
    model, written = gate_model(new, found, under, new_gates, held, scope, config, abstract, thresholds)
    model.write(folder / "model.json")
    depth = scope.get("depth", config.get("depth", 20))
    timeout = scope.get("timeout", config.get("timeout", 600))
    write_sby(folder, "prove", depth, timeout, scope.get("engine", GATE_ENGINE), True)
    status, failed, seconds = run_sby(folder)
    if args.expect_fail and status != "PASS":
        # a probe also looks for a real trace from reset, on the design as it is
        if abstract:
            model, _ = gate_model(new, found, under, new_gates, held, scope, config, 0, thresholds)
            model.write(folder / "model.json")
        write_sby(folder, "bmc", scope.get("probe_depth", config.get("probe_depth", 60)), timeout, GATE_ENGINE, True)
        trace_status, failed, more = run_sby(folder)
        seconds += more
        if trace_status != "FAIL":
            failed = []
        status = "{}, trace {}".format(status, trace_status)
    at = scope.get("at", [""])
    prefixes = list(at)
    if scope.get("level") == "partition":
        prefixes += [".".join(x for x in (part, a) if x) for part in config["partitions"] for a in at]
    proven = [property_label(kind, (p + "." if p else "") + gate, (p + "." if p else "") + register)
              for p in prefixes for kind, gate, register in written]
    note = "{} new gates, {} registers under them ({} held), {} properties, depth {}{}".format(
        len(checked), len(under), len(held), len(written), depth,
        ", arithmetic of {} bits or more abstracted".format(abstract) if abstract else "")
    line, result = finish(folder, name, status, failed, seconds, proven, note)
    result["top"] = top
    result["invariants"] = [[p, text] for p in ([""] + [part for part in config["partitions"]]
                                                if scope.get("level") == "partition" else [""])
                            for text in scope.get("invariants", []) or []]
    (folder / "result.json").write_text(json.dumps(result, indent=1) + "\n")
    return line, result


# equivalence

def macro_pins(net, gold_cell, gate_cell, label):
    # the macro acts at a rising edge and ignores its address and enables
    # while it is not enabled, and its data and mask where it does not write;
    # both copies read the same data out
    gold_conn = gold_cell["connections"]
    gate_conn = gate_cell["connections"]
    enabled = gold_conn["A_MEN"]
    writing = net.and_(enabled, gold_conn["A_WEN"])
    written = []
    for port, bits in sorted(gold_conn.items()):
        other = gate_conn[port]
        if gold_cell["port_directions"][port] == "output":
            net.anyseq(bits)
            net.add("$pos", {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": len(bits)}, {"A": bits},
                    {"Y": other})
            continue
        if port == "A_CLK":
            continue
        if port in ("A_ADDR", "A_WEN", "A_REN"):
            when = enabled
        elif port == "A_DIN":
            when = writing
            bits = net.binary("$and", bits, gold_conn["A_BM"], len(bits))
            other = net.binary("$and", other, gate_conn["A_BM"], len(other))
        elif port == "A_BM":
            when = writing
        else:
            when = ["1"]
        check = "{}__{}".format(label, port)
        net.check("$assert", check, net.or_(net.not_(when), net.eq(bits, other)))
        written.append(check)
    return written


def readers_of(net, bits):
    # registers, macro pins, gate enables and ports that the bits reach
    # through logic
    loads = {}
    for name, cell in net.cells.items():
        for port, connected in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in connected:
                    if isinstance(bit, int):
                        loads.setdefault(bit, []).append((name, port))
    found = set()
    seen = set(bits)
    todo = list(bits)
    while todo:
        bit = todo.pop()
        for name, port in loads.get(bit, []):
            cell = net.cells[name]
            if cell["type"] in ("$dff", "$adff", "$aldff"):
                found.add(register_name(net, name, cell))
                continue
            if cell["type"].startswith("RM_IHPSG13") or cell["type"] == "sct_clock_gate":
                found.add("{}.{}".format(name, port))
                continue
            for out_port, out_bits in cell["connections"].items():
                if cell["port_directions"].get(out_port) == "output":
                    for out in out_bits:
                        if isinstance(out, int) and out not in seen:
                            seen.add(out)
                            todo.append(out)
    for port, data in net.module["ports"].items():
        if data["direction"] == "output" and seen & set(b for b in data["bits"] if isinstance(b, int)):
            found.add("port " + port)
    return sorted(found)


def gold_with_id(args, folder):
    # revision 2 with revision 3's ID, the one intended difference
    target_folder = folder / "rev2_rtl"
    shutil.rmtree(target_folder, ignore_errors=True)
    shutil.copytree(args.gold_rtl, target_folder)
    pattern = re.compile(r"^\s*localparam logic \[31:0\] BLOCK_ID = .*$", re.M)
    new_line = pattern.findall((Path(args.rtl) / "sct_ahb_slave.sv").read_text())
    target = target_folder / "sct_ahb_slave.sv"
    text, count = pattern.subn(new_line[0] if len(new_line) == 1 else "", target.read_text())
    if len(new_line) != 1 or count != 1:
        raise SystemExit("the ID line is not found once in each design")
    target.write_text(text)
    return target_folder


def next_state(net, cell, chain, updates, opened):
    # gates taken as enables: the value after the edge, or the value held
    d, q, clock_bit, polarity, active = net.flop_parts(cell)
    value = net.mux(q, d, net.and_(*[opened[g] for g in chain])) if updates else q
    if active is not None:
        if cell["type"] == "$adff":
            reset_value = [c for c in reversed(cell["parameters"]["ARST_VALUE"])]
        else:
            reset_value = cell["connections"]["AD"]
        value = net.mux(value, reset_value, active)
    return value


def select(net, regs, name, bits_of):
    # a register, or one bit of it as name[index]
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if name in regs:
        return net.unary("$reduce_or", bits_of(name))
    if found and found.group(1) in regs:
        base = net.netnames.get("gate." + found.group(1), {})
        return [bits_of(found.group(1))[int(found.group(2)) - base.get("offset", 0)]]
    raise SystemExit("valid condition {} is no register".format(name))


def proven_invariants(args, top, boxes=()):
    found = []
    for result in sorted(Path(args.gate_results).glob("*/result.json")):
        data = json.loads(result.read_text())
        if data["status"] != "PASS":
            continue
        for prefix, text in data.get("invariants", []):
            if data.get("top") == top and not prefix:
                found.append(("", text))
            elif top == "sct_top" and data.get("top") == "sct_partition" and prefix and \
                    "sct_partition" not in boxes:
                found.append((prefix, text))
    return found


def held_of(scope, config):
    # a level's own held registers, and those of each partition below it
    held = dict(scope.get("held", {}) or {})
    source = scope.get("partition_held")
    if source:
        for part in config["partitions"]:
            for register, entry in config["equivalence"][source]["held"].items():
                valid = entry["valid"]
                valid = [valid] if isinstance(valid, str) else valid
                held["{}.{}".format(part, register)] = {
                    "valid": ["{}.{}".format(part, v) for v in valid],
                    "readers": ["{}.{}".format(part, r) for r in entry.get("readers", [])]}
    return held


def equivalence_phase(args, name, scope, config, phase, gold, gate, folder):
    # one edge of the clock on two copies that start in a state where the
    # paired registers hold the same value, held registers agree while
    # their readers take them, and the gate proofs hold
    polarity = 1 if phase == "rise" else 0
    held = held_of(scope, config)
    gold = copy.deepcopy(gold)
    gate = copy.deepcopy(gate)
    gold_regs = registers(gold)
    gate_regs = registers(gate)
    new_gates = sorted(set(gate.gates()) - set(gold.gates()))
    net, move = merge(gold, gate)

    def moved(entry):
        cell_name, cell, chain, root = entry
        return "gate." + cell_name, net.cells["gate." + cell_name], ["gate." + g for g in chain], root

    gold_regs = {r: ("gold." + c, net.cells["gold." + c], ["gold." + g for g in ch], root)
                 for r, (c, _, ch, root) in gold_regs.items()}
    gate_regs = {r: moved(v) for r, v in gate_regs.items()}
    for port in config.get("hold_low", []):
        if port in net.module["ports"]:
            net.check("$assume", "env_{}_low".format(port), net.is_value(net.module["ports"][port]["bits"], 0))
    checks = []
    assumed = []
    assumed_invariants = []
    report = []
    group_of = {}

    def unit(path):
        return path.split(".")[0] if "." in path else "top"

    # a gate is open at a rising edge as its enable is, and at a falling
    # edge as its latch took the enable at the rising edge before: the
    # latches of gates above falling-edge registers are state here, shared
    # by the two copies where the gate is in both
    falling = {g for regs in (gold_regs, gate_regs) for _, cell, chain, _ in regs.values()
               if int(cell["parameters"]["CLK_POLARITY"], 2) == 0 for g in chain}
    opened = {}
    for gate_cell in sorted(n for n, c in net.cells.items() if c["type"] == "sct_clock_gate"):
        conn = net.cells[gate_cell]["connections"]
        enable = net.or_(conn["enable"], conn["test_enable"])
        if phase == "rise":
            opened[gate_cell] = enable
        elif gate_cell.startswith("gate.") and "gold." + gate_cell[5:] in opened:
            opened[gate_cell] = opened["gold." + gate_cell[5:]]
        else:
            opened[gate_cell] = net.fresh(1)
            net.anyseq(opened[gate_cell])
    if phase == "rise":
        for gate_cell in sorted(g for g in falling if g.startswith("gate.") and "gold." + g[5:] in opened):
            label = "latch__" + safe(gate_cell[5:])
            net.check("$assert", label, net.eq(opened[gate_cell], opened["gold." + gate_cell[5:]]))
            checks.append(label)
            group_of[label] = unit(gate_cell[5:])

    # the clock before the edge, and the invariants that the gate proofs prove
    clock = scope.get("clock")
    if clock:
        net.check("$assume", "env_clock_phase", net.is_value(net.net(clock), 0 if phase == "rise" else 1))
    for prefix, text in proven_invariants(args, scope["top"], scope.get("boxes", [])):
        label = "invariant_{}".format(len(assumed_invariants))
        net.check("$assume", label, invariant(net, gate_regs, moved_invariant(text, prefix), "gate.",
                                              {g[5:]: b for g, b in opened.items() if g.startswith("gate.")}))
        assumed_invariants.append((prefix, text))

    # gate proofs taken as proven, for the registers that load at this edge
    for register, (cell_name, cell, chain, root) in sorted(gate_regs.items()):
        new = [g for g in chain if g[len("gate."):] in new_gates]
        if not new or register in held:
            continue
        d, q, clock_bit, cell_polarity, active = net.flop_parts(cell)
        if cell_polarity != polarity:
            continue
        old = [g for g in chain if g not in new]
        load = net.and_(*[opened[g] for g in old], net.ne(d, q))
        if active is not None:
            load = net.and_(load, net.not_(active))
        for gate_cell in new:
            label = property_label("load", gate_cell[len("gate."):], register)
            net.check("$assume", "gate_" + label, net.or_(net.not_(load), opened[gate_cell]))
            group_of["gate_" + label] = unit(register)
            assumed.append(label)

    # the state after the edge
    after = {}
    for copy_name, regs in (("gold", gold_regs), ("gate", gate_regs)):
        for register, (cell_name, cell, chain, root) in regs.items():
            updates = int(cell["parameters"]["CLK_POLARITY"], 2) == polarity
            after[copy_name, register] = next_state(net, cell, chain, updates, opened)

    # registers cut: paired ones share one free value
    def valid_of(register, when):
        names = held[register].get("valid") or []
        names = [names] if isinstance(names, str) else names
        if not names:
            raise SystemExit("held register {} names no valid condition".format(register))
        if when == "after":
            return net.and_(*[select(net, gate_regs, v, lambda r: after["gate", r]) for v in names])
        return net.and_(*[select(net, gate_regs, v, lambda r: gate_regs[r][1]["connections"]["Q"])
                          for v in names])

    for register in sorted(set(gold_regs) | set(gate_regs)):
        if register not in gate_regs:
            report.append("only in revision 2: {}".format(register))
            gold_q = gold_regs[register][1]["connections"]["Q"]
            net.anyseq(gold_q)
            continue
        gate_q = gate_regs[register][1]["connections"]["Q"]
        if register not in gold_regs:
            report.append("only in revision 3: {}".format(register))
            net.anyseq(gate_q)
            continue
        gold_q = gold_regs[register][1]["connections"]["Q"]
        if len(gold_q) != len(gate_q):
            raise SystemExit("{} has another width in revision 3".format(register))
        label = safe(register)
        same_after = net.eq(after["gold", register], after["gate", register])
        net.anyseq(gold_q)
        if register in held:
            net.anyseq(gate_q)
            net.check("$assume", "held_before__" + label,
                      net.or_(net.not_(valid_of(register, "before")), net.eq(gold_q, gate_q)))
            net.check("$assert", "held__" + label, net.or_(net.not_(valid_of(register, "after")), same_after))
            checks.append("held__" + label)
            group_of["held__" + label] = unit(register)
        else:
            net.add("$pos", {"A_SIGNED": 0, "A_WIDTH": len(gold_q), "Y_WIDTH": len(gold_q)}, {"A": gold_q},
                    {"Y": gate_q})
            net.check("$assert", "pair__" + label, same_after)
            checks.append("pair__" + label)
            group_of["pair__" + label] = unit(register)

    for register in sorted(held):
        if register not in gate_regs or register not in gold_regs:
            raise SystemExit("held register {} is not in both designs".format(register))
        # each edge is checked for all clocks at once, which covers an edge of
        # one clock alone only where a held register and its valid share it
        edge = (gate_regs[register][3], gate_regs[register][1]["parameters"]["CLK_POLARITY"])
        names = held[register].get("valid")
        for valid in [names] if isinstance(names, str) else names:
            base = re.sub(r"\[\d+\]$", "", valid) if valid not in gate_regs else valid
            other = (gate_regs[base][3], gate_regs[base][1]["parameters"]["CLK_POLARITY"])
            if other != edge:
                raise SystemExit("held register {} and its valid {} are on different edges".format(register, valid))

    # macros at their pins, sampled at a rising edge; a level below, proven
    # on its own, compared at its pins in every state
    boxes = scope.get("boxes", [])
    for box in sorted(n for n, c in net.cells.items() if n.startswith("gate.") and c["type"] in boxes):
        gold_cell = net.cells.pop("gold." + box[5:])
        gate_cell = net.cells.pop(box)
        for port, bits in sorted(gold_cell["connections"].items()):
            other = gate_cell["connections"][port]
            if gold_cell["port_directions"][port] == "output":
                net.anyseq(bits)
                net.add("$pos", {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": len(bits)}, {"A": bits},
                        {"Y": other})
                continue
            check = "box__{}__{}".format(safe(box[5:]), port)
            net.check("$assert", check, net.eq(bits, other))
            checks.append(check)
            group_of[check] = "boxes"
    gold_macros = {n[len("gold."):]: c for n, c in net.cells.items() if n.startswith("gold.")
                   and c["type"].startswith("RM_IHPSG13")}
    gate_macros = {n[len("gate."):]: c for n, c in net.cells.items() if n.startswith("gate.")
                   and c["type"].startswith("RM_IHPSG13")}
    if set(gold_macros) != set(gate_macros):
        raise SystemExit("the macros differ: {}".format(" ".join(sorted(set(gold_macros) ^ set(gate_macros)))))
    for macro in sorted(gate_macros):
        del net.cells["gold." + macro]
        del net.cells["gate." + macro]
        pins = macro_pins(net, gold_macros[macro], gate_macros[macro], "macro__" + safe(macro))
        if phase != "rise":
            for pin in pins:
                net.cells[pin]["connections"]["EN"] = ["0"]
        else:
            checks += pins
            group_of.update({pin: unit(macro) for pin in pins})

    # outputs, in the state before the edge
    for port, data in gold.module["ports"].items():
        if data["direction"] == "output":
            net.check("$assert", "port__" + port, net.eq(data["bits"], move(gate.module["ports"][port]["bits"])))
            checks.append("port__" + port)
            group_of["port__" + port] = "ports"

    # what remains of the registers and gates
    for cell_name in [n for n, c in net.cells.items() if c["type"] in ("$dff", "$adff", "$aldff", "sct_clock_gate")]:
        del net.cells[cell_name]
    net.drop_outputs()
    # one check a unit, each with the assumptions about its own registers
    groups = sorted(set(group_of[c] for c in checks))
    if not scope.get("split"):
        groups = [None]

    def check_group(group):
        part = copy.deepcopy(net)
        if group is not None:
            for cell_name in list(part.cells):
                cell = part.cells[cell_name]
                if cell["type"] in ("$assert", "$assume") and cell_name in group_of and \
                        group_of[cell_name] != group:
                    del part.cells[cell_name]
        group_folder = folder / phase / (group or "all")
        group_folder.mkdir(parents=True, exist_ok=True)
        part.write(group_folder / "model.json")
        write_sby(group_folder, "bmc", 1, config.get("timeout", 600), EQUIV_ENGINE, False)
        return run_sby(group_folder)

    started = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(check_group, groups))
    statuses = [o[0] for o in outcomes]
    failed = sorted(set(f for o in outcomes for f in o[1]))
    status = "PASS" if all(x == "PASS" for x in statuses) else \
        ("FAIL" if "FAIL" in statuses else [x for x in statuses if x != "PASS"][0])
    report += ["{} {}: {} in {:.0f} s".format(phase, g or "all", o[0], o[2]) for g, o in zip(groups, outcomes)]
    return status, failed, time.time() - started, checks, assumed, report


def equivalence(args, name, scope, config):
    folder = Path(args.work) / name
    shutil.rmtree(folder, ignore_errors=True)
    top = scope["top"]
    boxes = scope.get("boxes", [])
    gold = elaborate(gold_with_id(args, folder), top, folder, "rev2", boxed=boxes)
    gate = elaborate(args.rtl, top, folder, "rev3", boxed=boxes)
    held = held_of(scope, config)

    # readers of each held register, as named in the configuration
    gate_regs = registers(gate)
    lines = []
    for register in sorted(held):
        if register not in gate_regs:
            raise SystemExit("held register {} not found".format(register))
        readers = readers_of(gate, gate_regs[register][1]["connections"]["Q"])
        declared = sorted(held[register].get("readers", []))
        valid = held[register].get("valid")
        lines.append("held {} while {}, read by {}".format(
            register, " & ".join([valid] if isinstance(valid, str) else valid), ", ".join(readers)))
        if declared != readers:
            raise SystemExit("readers of {} are {}, the configuration names {}".format(
                register, " ".join(readers), " ".join(declared) or "none"))

    statuses = []
    failed = []
    seconds = 0
    checks = []
    assumed = []
    for phase in ("rise", "fall"):
        status, phase_failed, phase_seconds, phase_checks, phase_assumed, report = equivalence_phase(
            args, name, scope, config, phase, gold, gate, folder)
        statuses.append(status)
        failed += ["{}:{}".format(phase, f) for f in phase_failed]
        seconds += phase_seconds
        checks += phase_checks
        assumed += phase_assumed
        lines += report

    # every gate property assumed here must have been proven
    proven = set()
    for result in Path(args.gate_results).glob("*/result.json"):
        data = json.loads(result.read_text())
        if data["status"] == "PASS":
            proven.update(data["properties"])
    unproven = [a for a in assumed if a not in proven]
    for label in unproven:
        lines.append("assumed and not proven: {}".format(label))
    (folder / "report.txt").write_text("\n".join(lines) + "\n")
    status = "PASS" if all(s == "PASS" for s in statuses) and not unproven else \
        ("FAIL" if "FAIL" in statuses or unproven else statuses[0] if statuses[0] != "PASS" else statuses[1])
    if unproven:
        failed += ["unproven:" + u for u in unproven]
    note = "{} checks over both edges, {} gate properties assumed ({} not proven), {} held registers".format(
        len(checks), len(assumed), len(unproven), len(held))
    line, result = finish(folder, name, status, failed, seconds, checks, note)
    return line, result


def probe(args, name, entry, config):
    # a copy of the RTL with one term of a gate enable dropped, on which
    # the named proof must fail on a property that the entry names
    folder = Path(args.work) / name
    shutil.rmtree(folder, ignore_errors=True)
    rtl = folder / "rtl"
    shutil.copytree(args.rtl, rtl)
    target = rtl / entry["file"]
    text = target.read_text()
    if text.count(entry["drop"]) != 1:
        raise SystemExit("{}: the text to drop is found {} times in {}".format(
            name, text.count(entry["drop"]), entry["file"]))
    target.write_text(text.replace(entry["drop"], entry.get("keep", ""), 1))
    kind, scope = entry["run"].split()
    probe_args = argparse.Namespace(**vars(args))
    probe_args.rtl = str(rtl)
    probe_args.work = str(folder)
    probe_args.expect_fail = entry["expect"]
    if kind == "gates":
        line, result = gate_proof(probe_args, scope, entry.get("scope") or config["gates"][scope], config)
    else:
        line, result = equivalence(probe_args, scope, config["equivalence"][scope], config)
    pattern = re.compile(entry["expect"])
    hits = [f for f in result["failed"] if pattern.search(f)]
    if result["status"] == "PASS" or not hits:
        return "{}: not seen to fail ({})".format(name, line), {"status": "FAIL", "failed": []}
    return "{}: fails as expected, {} ({})".format(name, " ".join(hits), result["status"]), \
        {"status": "PASS", "failed": []}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["gates", "equiv", "probes"])
    parser.add_argument("--config", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--gold-rtl", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--gate-results", help="folder of the gate proofs that the equivalence takes as proven")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--summary", help="where the result lines go")
    parser.add_argument("--search-settle", action="store_true",
                        help="search the settle thresholds and print them for rev3_settle.yaml")
    parser.add_argument("--expect-fail", help="a probe: pass only if the run fails on a property matching this")
    args = parser.parse_args()
    global SOLVERS
    SOLVERS = threading.BoundedSemaphore(args.jobs)
    config = yaml.safe_load(Path(args.config).read_text())
    section, run = {"gates": ("gates", gate_proof), "equiv": ("equivalence", equivalence),
                    "probes": ("probes", probe)}[args.command]
    lines = {}

    def one(item):
        name, scope = item
        try:
            line, result = run(args, name, scope, config)
        except (SystemExit, Exception) as error:
            line, result = "{}: ERROR, {}".format(name, error), {"status": "ERROR", "failed": [str(error)]}
        print(line, flush=True)
        lines[name] = line
        return result

    items = [(n, s) for n, s in (config.get(section) or {}).items() if not args.only or n in args.only]
    started = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, items))
    if args.summary:
        with open(args.summary, "w") as out:
            for name, _ in items:
                out.write(lines[name] + "\n")
            out.write("{} of {} passed in {:.0f} s on {} jobs\n".format(
                sum(r["status"] == "PASS" for r in results), len(results), time.time() - started, args.jobs))
    if not results or any(r["status"] != "PASS" for r in results):
        sys.exit(1)


if __name__ == "__main__":
    main()
