#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

FLOP_EXAMPLES = 3
LEAF_EXAMPLES = 4


class CheckError(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:\\.|[^"\\])*"|[{}():;,]|[^\s{}():;,"]+', re.S)


def liberty_tokens(path):
    text = Path(path).read_text(errors="replace").replace("\\\n", " ")
    for found in TOKEN.finditer(text):
        token = found.group(0)
        if token.isspace() or token.startswith("/*"):
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


# Groups as (kind, arguments, attributes, subgroups).
def liberty_tree(path):
    tokens = list(liberty_tokens(path))
    position = 0

    def group_body():
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                # Some macro libraries leave out the semicolon, so a value is one token.
                attributes[name] = unquote(tokens[position + 1]) if position + 1 < len(tokens) else ""
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = group_body()
                    position += 1
                    groups.append((name, arguments, inner_attributes, inner_groups))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        return attributes, groups

    attributes, groups = group_body()
    if position != len(tokens):
        raise CheckError(f"could not parse {path} near token {position}")
    return groups


# Boolean functions as nested tuples: ("pin", name), ("const", value),
# ("not", a), ("and", a, b), ("or", a, b), ("xor", a, b).
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        found = EXPRESSION_TOKEN.match(text, position)
        if not found:
            raise CheckError(f"cannot read the Liberty function '{text}'")
        tokens.append(found.group(1))
        position = found.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        left = exclusive()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, exclusive())
        return left

    def exclusive():
        left = both()
        while peek() == "^":
            take()
            left = ("xor", left, both())
        return left

    def both():
        left = unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, unary())
        return left

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take() if peek() is not None else None
        if token == "(":
            term = either()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            term = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            term = ("pin", token)
        else:
            raise CheckError(f"cannot read the Liberty function '{text}'")
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    tree = either()
    if index != len(tokens):
        raise CheckError(f"cannot read the Liberty function '{text}'")
    return tree


# A single pin, possibly inverted, as (pin, value at which it is true).
def single_pin(tree):
    value = 1
    while tree[0] == "not":
        tree = tree[1]
        value ^= 1
    if tree[0] != "pin":
        return None
    return tree[1], value


def verilog_text(tree, operand):
    kind = tree[0]
    if kind == "pin":
        return operand(tree[1])
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_text(tree[1], operand)}"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_text(tree[1], operand)} {symbol} {verilog_text(tree[2], operand)})"


class Cell:
    def __init__(self, name):
        self.name = name
        self.functions = {}
        self.three_state = False
        self.clock = None
        self.asynchronous = []
        self.gate_pins = {}
        self.statetable = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        for kind, arguments, _, groups in liberty_tree(path):
            if kind != "library":
                continue
            for cell_kind, cell_arguments, _, cell_groups in groups:
                if cell_kind != "cell" or not cell_arguments:
                    continue
                cell = Cell(cell_arguments[0])
                for group_kind, group_arguments, attributes, _ in cell_groups:
                    if group_kind == "pin" and group_arguments:
                        pin = group_arguments[0]
                        if attributes.get("direction") == "output" and "function" in attributes:
                            cell.functions[pin] = parse_function(attributes["function"])
                        if "three_state" in attributes:
                            cell.three_state = True
                        for role in ("clock", "enable", "test", "out"):
                            if attributes.get(f"clock_gate_{role}_pin") == "true":
                                cell.gate_pins[role] = pin
                    elif group_kind in ("ff", "latch"):
                        clock = attributes.get("clocked_on" if group_kind == "ff" else "enable")
                        found = single_pin(parse_function(clock)) if clock else None
                        if not found:
                            raise CheckError(f"cell {cell.name}: cannot read its clock '{clock}'")
                        cell.clock = found[0]
                        for role in ("clear", "preset"):
                            if role not in attributes:
                                continue
                            found = single_pin(parse_function(attributes[role]))
                            if not found:
                                raise CheckError(f"cell {cell.name}: cannot read its {role} "
                                                 f"'{attributes[role]}'")
                            cell.asynchronous.append(found)
                    elif group_kind == "statetable":
                        cell.statetable = True
                cells[cell.name] = cell
    return cells


# NETLIST
def run_yosys(script, log, timeout):
    try:
        done = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                              stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys run {script.name} passed its {timeout} s limit, see {log}")
    except FileNotFoundError:
        raise CheckError("yosys is not installed")
    if done.returncode != 0:
        tail = log.read_text(errors="replace").strip().splitlines()[-3:] if log.exists() else []
        raise CheckError(f"yosys run {script.name} failed: {' / '.join(tail)} (see {log})")


def read_netlist(netlists, top, libraries, work, timeout):
    script = work / "netlist.ys"
    result = work / "netlist.json"
    commands = [f"read_liberty -lib {path}" for path in libraries]
    commands += [f"read_verilog {path}" for path in netlists]
    commands += [f"hierarchy -top {top}", "flatten", f"write_json {result}"]
    script.write_text("\n".join(commands) + "\n")
    run_yosys(script, work / "netlist.log", timeout)
    modules = json.loads(result.read_text())["modules"]
    if top not in modules:
        raise CheckError(f"no module {top} in the netlist")
    return modules[top]


class Design:
    def __init__(self, module, library, stubs):
        self.cells = module["cells"]
        self.library = library
        self.driver = {}
        self.readers = defaultdict(list)
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if not isinstance(bit, int):
                    continue
                if port["direction"] == "input":
                    self.driver[bit] = (None, name)
                elif port["direction"] == "output":
                    self.readers[bit].append((None, name))
        unknown = set()
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                if cell["type"] not in stubs and cell["connections"]:
                    unknown.add(cell["type"])
                continue
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    elif directions.get(pin) == "input":
                        self.readers[bit].append((name, pin))
        if unknown:
            raise CheckError(f"no Liberty or stub for cell types {', '.join(sorted(unknown))}")

        # Readable names: public nets first, then the shortest.
        self.names = {}
        ranked = sorted(module["netnames"].items(),
                        key=lambda item: (item[1].get("hide_name", 0), "$" in item[0], len(item[0])),
                        reverse=True)
        for name, net in ranked:
            offset = net.get("offset", 0)
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    position = offset + (width - 1 - index if net.get("upto") else index)
                    self.names[bit] = name if width == 1 else f"{name}[{position}]"

    def model(self, name):
        return self.library.get(self.cells[name]["type"])

    def kind(self, name):
        model = self.model(name)
        if model is None:
            return "blackbox"
        if model.gate_pins:
            return "gate"
        if model.clock:
            return "register"
        if model.statetable or model.three_state or not model.functions:
            return "blackbox"
        return "logic"

    def pin(self, name, pin):
        bits = self.cells[name]["connections"].get(pin)
        if not bits or len(bits) != 1:
            raise CheckError(f"pin {pin} of {name} is not a single bit")
        return bits[0]

    def name(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        return self.names.get(bit, f"net {bit}")

    # The input of a buffer or inverter, and whether it inverts.
    def repeater(self, name):
        if self.kind(name) != "logic":
            return None
        model = self.model(name)
        if len(model.functions) != 1:
            return None
        found = single_pin(next(iter(model.functions.values())))
        if not found:
            return None
        return found[0], found[1] == 0

    def describe_driver(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        if bit not in self.driver:
            return "no driver"
        cell, pin = self.driver[bit]
        if cell is None:
            return f"input port {pin}"
        return f"pin {pin} of {cell} ({self.cells[cell]['type']})"

    # Registers behind a gated clock, through buffers and inverters.
    def clock_loads(self, bit):
        registers, others = [], []
        pending, seen = [bit], {bit}
        while pending:
            net = pending.pop()
            for cell, pin in self.readers[net]:
                if cell is None:
                    others.append(("port", f"output port {pin}"))
                    continue
                kind = self.kind(cell)
                repeater = self.repeater(cell)
                if repeater and repeater[0] == pin:
                    out_pin = next(iter(self.model(cell).functions))
                    out = self.pin(cell, out_pin)
                    if isinstance(out, int) and out not in seen:
                        seen.add(out)
                        pending.append(out)
                elif kind == "register" and pin == self.model(cell).clock:
                    registers.append(cell)
                elif kind == "blackbox" and self.model(cell) is not None and not self.model(cell).functions:
                    others.append(("macro", f"pin {pin} of {cell} ({self.cells[cell]['type']})"))
                else:
                    others.append(("logic", f"pin {pin} of {cell} ({self.cells[cell]['type']})"))
        return sorted(set(registers)), others

    # The first driver behind buffers and inverters, and the inversions on the way.
    def trace_back(self, bit):
        inverted = False
        seen = set()
        while isinstance(bit, int) and bit in self.driver and bit not in seen:
            seen.add(bit)
            cell, _ = self.driver[bit]
            if cell is None:
                break
            repeater = self.repeater(cell)
            if repeater:
                bit = self.pin(cell, repeater[0])
                inverted ^= repeater[1]
                continue
            model = self.model(cell)
            if self.kind(cell) == "logic" and len(model.functions) == 1:
                tree = next(iter(model.functions.values()))
                if tree[0] == "const":
                    return bit, inverted, tree[1] ^ inverted
            break
        if isinstance(bit, str):
            return bit, inverted, (int(bit) ^ inverted) if bit in ("0", "1") else None
        return bit, inverted, None

    # Logic cells in the fan-in of some nets, and the nets where it stops.
    def cone(self, bits):
        cells, leaves = [], set()
        pending = [bit for bit in bits if isinstance(bit, int)]
        seen = set(pending)
        while pending:
            bit = pending.pop()
            source = self.driver.get(bit)
            if source is None or source[0] is None or self.kind(source[0]) != "logic":
                leaves.add(bit)
                continue
            cell, out_pin = source
            function = self.model(cell).functions.get(out_pin)
            if function is None:
                leaves.add(bit)
                continue
            cells.append((cell, out_pin, bit))
            for pin in pins_of(function):
                net = self.pin(cell, pin)
                if isinstance(net, int) and net not in seen:
                    seen.add(net)
                    pending.append(net)
        return cells, leaves


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(branch) for branch in tree[1:]))


# PROOF
def operand(bit):
    if isinstance(bit, int):
        return f"n{bit}"
    if bit in ("0", "1"):
        return f"1'b{bit}"
    return None


def write_cone(design, index, queries):
    targets = set()
    for query in queries:
        targets.update(bit for bit in (query["reset"], query["gate"], query["test"]) if isinstance(bit, int))
    cells, leaves = design.cone(targets)
    undefined = []

    def net(bit):
        text = operand(bit)
        if text is None:
            text = f"undefined_{len(undefined)}"
            undefined.append(text)
        return text

    body = []
    for cell, pin, bit in cells:
        connections = design.cells[cell]["connections"]
        tree = design.model(cell).functions[pin]
        body.append(f"  assign n{bit} = {verilog_text(tree, lambda name: net(connections[name][0]))};")
    outputs = []
    for number, query in enumerate(queries):
        reset = net(query["reset"])
        active = "~" if query["active"] == 0 else ""
        body.append(f"  assign ok_{number} = {active}{reset} ? ({net(query['gate'])} | {net(query['test'])}) : 1'b1;")
        outputs.append(f"ok_{number}")
    inputs = [f"n{bit}" for bit in sorted(leaves)] + undefined
    lines = [f"module gate_{index} ("]
    lines += [f"  input {name}," for name in inputs]
    lines += [f"  output {name}{',' if number < len(outputs) - 1 else ''}" for number, name in enumerate(outputs)]
    lines.append(");")
    lines += [f"  wire n{bit};" for _, _, bit in cells]
    lines += body
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


SHOWN = re.compile(r"^\s+\\(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


def run_proofs(jobs, work, timeout):
    source = work / "cones.v"
    source.write_text("`default_nettype none\n" + "".join(text for text, _ in jobs.values()))
    commands = [f"read_verilog {source}", "hierarchy -check", "proc"]
    outcomes = {}
    for index, number in queries_of(jobs):
        answer = work / f"gate_{index}_{number}.txt"
        answer.unlink(missing_ok=True)
        outcomes[(index, number)] = answer
        commands.append(f"tee -q -o {answer} sat -prove ok_{number} 1 -show-inputs -timeout {timeout} gate_{index}")
    script = work / "proofs.ys"
    script.write_text("\n".join(commands) + "\n")
    run_yosys(script, work / "proofs.log", timeout * (len(outcomes) + 1))
    results = {}
    for key, answer in outcomes.items():
        text = answer.read_text(errors="replace") if answer.exists() else ""
        if "SAT proof finished - no model found: SUCCESS!" in text:
            results[key] = ("proved", {})
        elif "SAT proof finished - model found: FAIL!" in text:
            values = {}
            for line in text.splitlines():
                found = SHOWN.match(line)
                if found and found.group(1).startswith("n"):
                    values[found.group(1)] = found.group(2)
            results[key] = ("counterexample", values)
        elif "Interrupted SAT solver: TIMEOUT!" in text:
            results[key] = ("timeout", {})
        else:
            results[key] = ("no answer", {})
    return results


def queries_of(jobs):
    return [(index, number) for index, (_, count) in sorted(jobs.items()) for number in range(count)]


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[], type=Path)
    parser.add_argument("--stub", action="append", default=[],
                        help="cell type without a model, whose pins are left out of the netlist")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=120, help="seconds for reading the netlist and for each solver query")
    args = parser.parse_args()

    start = time.time()
    work = args.report.parent / f"{args.report.stem}.work"
    work.mkdir(parents=True, exist_ok=True)
    args.report.unlink(missing_ok=True)
    report = [
        "CLOCK GATES AND ASYNCHRONOUS RESETS",
        f"netlist: {' '.join(str(path) for path in args.netlist)} (top {args.top})",
        "A gate passes when GATE | SCE is 1 in every state in which the reset net of a",
        "register behind it holds that register's reset active. The outputs of registers,",
        "latches and macros and the input ports are free, test_mode included, so in",
        "functional mode (SCE at 0) the proof asks for GATE at 1.",
        "",
    ]
    counts = defaultdict(int)

    def finish(failed):
        seconds = time.time() - start
        summary = [f"gates: {sum(counts.values())}, passed {counts['PASS']}, failed {counts['FAIL']}",
                   f"time: {seconds:.1f} s",
                   f"result: {'FAIL' if failed else 'PASS'}"]
        report.append("SUMMARY")
        report.extend(summary)
        args.report.write_text("\n".join(report) + "\n")
        print("\n".join(line for line in report if re.match(r"(PASS|FAIL) ", line)))
        print(f"{summary[0]}; {summary[1]}; result: {'FAIL' if failed else 'PASS'} (report in {args.report})")
        sys.exit(1 if failed else 0)

    # DESIGN
    try:
        for path in args.netlist + args.liberty:
            if not path.is_file():
                raise CheckError(f"no file {path}")
        if not args.liberty:
            raise CheckError("no Liberty file was given")
        library = read_liberty(args.liberty)
        design = Design(read_netlist(args.netlist, args.top, args.liberty, work, args.timeout),
                        library, set(args.stub))
        gates = sorted(name for name in design.cells if design.kind(name) == "gate")
        if not gates:
            raise CheckError("the netlist holds no integrated clock gate cell")
    except CheckError as error:
        report += [f"FAIL setup: {error}", ""]
        finish(True)

    # REGISTERS BEHIND EACH GATE
    plans = {}
    jobs = {}
    for index, gate in enumerate(gates):
        plan = plans[gate] = {"index": index}
        try:
            pins = design.model(gate).gate_pins
            missing = {"clock", "enable", "out"} - set(pins)
            if missing:
                raise CheckError(f"the Liberty gives no {', '.join(sorted(missing))} pin for "
                                 f"{design.cells[gate]['type']}")
            registers, others = design.clock_loads(design.pin(gate, pins["out"]))
            hidden = [text for kind, text in others if kind != "macro"]
            if hidden:
                raise CheckError(f"the gated clock reaches {', '.join(hidden[:3])}, "
                                 "behind which registers are not traced")
            plan["registers"] = registers
            plan["macros"] = len(others)
            groups = defaultdict(list)
            for register in registers:
                for pin, value in design.model(register).asynchronous:
                    bit, inverted, constant = design.trace_back(design.pin(register, pin))
                    if constant is None:
                        groups[(bit, value ^ inverted)].append((register, pin))
            queries = []
            for (bit, active), flops in sorted(groups.items(), key=lambda item: str(item[0])):
                queries.append({"reset": bit, "active": active, "flops": flops,
                                "gate": design.pin(gate, pins["enable"]),
                                "test": design.pin(gate, pins["test"]) if "test" in pins else "0"})
            plan["queries"] = queries
            if queries:
                jobs[index] = (write_cone(design, index, queries), len(queries))
        except CheckError as error:
            plan["error"] = str(error)

    # PROOFS
    results = {}
    if jobs:
        try:
            results = run_proofs(jobs, work, args.timeout)
        except CheckError as error:
            results = {key: ("no answer", {"error": str(error)}) for key in queries_of(jobs)}

    # RESULTS
    failed = False
    for gate in gates:
        plan = plans[gate]
        if "error" in plan:
            failed = True
            counts["FAIL"] += 1
            report += [f"FAIL {gate}: could not be checked, {plan['error']}", ""]
            continue
        registers = plan["registers"]
        macro_note = f" and {plan['macros']} macro pins" if plan["macros"] else ""
        if not plan["queries"]:
            counts["PASS"] += 1
            report += [f"PASS {gate}: no reset behind the gate ({len(registers)} registers{macro_note})", ""]
            continue
        details = []
        failures = []
        for number, query in enumerate(plan["queries"]):
            status, values = results.get((plan["index"], number), ("no answer", {}))
            reset = design.name(query["reset"])
            level = "low" if query["active"] == 0 else "high"
            flops = sorted({flop for flop, _ in query["flops"]})
            examples = ", ".join(flops[:FLOP_EXAMPLES]) + (", ..." if len(flops) > FLOP_EXAMPLES else "")
            details.append(f"  reset net {reset} ({design.describe_driver(query['reset'])}), active {level}, "
                           f"{len(flops)} registers: {examples}")
            if status == "proved":
                details.append("    proved: the gate is open while this reset is active")
                continue
            if status == "counterexample":
                gate_leaves = design.cone([query["gate"], query["test"]])[1]
                shown = [f"{design.name(bit)}={values[f'n{bit}']}" for bit in sorted(gate_leaves)
                         if f"n{bit}" in values][:LEAF_EXAMPLES]
                details.append("    counterexample: GATE and SCE are 0 with the reset active"
                               + (f" ({', '.join(shown)})" if shown else ""))
                failures.append(f"can close while reset net {reset} ({design.describe_driver(query['reset'])}) "
                                f"is {level}, {len(flops)} registers ({examples})")
            else:
                reason = values.get("error", status)
                details.append(f"    no proof: {reason}")
                failures.append(f"no proof for reset net {reset} ({reason})")
        if failures:
            failed = True
            counts["FAIL"] += 1
            report.append(f"FAIL {gate}: {'; '.join(failures)}")
        else:
            counts["PASS"] += 1
            nets = len(plan["queries"])
            report.append(f"PASS {gate}: open whenever a reset behind it is active "
                          f"({nets} reset net{'s' if nets > 1 else ''}, {len(registers)} registers{macro_note})")
        report += details + [""]
    finish(failed)


if __name__ == "__main__":
    main()
