#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# GATE CLASSES
STATE_EXACT = "state-exact"
ACCESS = "read only with a bank access"
VALID = "read only with a valid bit"
SCHEDULE = "read by the transform's schedule"
LOAD = "the registers' own load enable"
EARLIER = "release 1.1"

PROVED = (STATE_EXACT, ACCESS, VALID)

GATES = {
    ("dechirp", "u_product_gate"): LOAD,
    ("dechirp", "u_sum_gate"): LOAD,
    ("dechirp", "u_out_gate"): LOAD,
    ("peak_interp", "u_clock_gate"): STATE_EXACT,
    ("peak_interp", "u_absolute_gate"): LOAD,
    ("peak_interp", "u_mag_gate"): LOAD,
    ("cordic_phase", "u_clock_gate"): STATE_EXACT,
    ("bin_out", "u_clock_gate"): STATE_EXACT,
    ("angle_interp", "u_clock_gate"): STATE_EXACT,
    ("chan_regs", "u_held_gate"): STATE_EXACT,
    ("fft_banks", "u_port_gate"): ACCESS,
    ("transpose_buf", "gen_write[0].u_write_gate"): ACCESS,
    ("transpose_buf", "gen_write[1].u_write_gate"): ACCESS,
    ("transpose_buf", "gen_write[2].u_write_gate"): ACCESS,
    ("transpose_buf", "gen_write[3].u_write_gate"): ACCESS,
    ("spatial_fft", "u_pipe_gate"): VALID,
    ("fft_banks", "u_read_gate"): SCHEDULE,
    ("fft_engine", "u_twiddle_gate"): SCHEDULE,
    ("fft_bfly", "u_pipe_gate"): EARLIER,
    ("sram_64x64", "u_data_gate"): EARLIER,
}

NOT_PROVED = {
    ("dechirp", "u_product_gate"): "The gate is the only load enable of its stage's registers, which release 1.2 wrote with an if on the same valid flag. The registers have no enable of their own, so one step of the module alone cannot tell a held value from a needed load.",
    ("dechirp", "u_sum_gate"): "The gate is the only load enable of its stage's registers, which release 1.2 wrote with an if on the same valid flag. The registers have no enable of their own, so one step of the module alone cannot tell a held value from a needed load.",
    ("dechirp", "u_out_gate"): "The gate is the only load enable of its stage's registers, which release 1.2 wrote with an if on the same valid flag. The registers have no enable of their own, so one step of the module alone cannot tell a held value from a needed load.",
    ("peak_interp", "u_absolute_gate"): "The gate is the only load enable of its stage's registers, which release 1.2 wrote with an if on the same valid flag. The registers have no enable of their own, so one step of the module alone cannot tell a held value from a needed load.",
    ("peak_interp", "u_mag_gate"): "The gate is the only load enable of its stage's registers, which release 1.2 wrote with an if on the same valid flag. The registers have no enable of their own, so one step of the module alone cannot tell a held value from a needed load.",
    ("fft_banks", "u_read_gate"):
        "With the gate closed the read words hold their last value instead of the bank output. "
        "That no held word reaches a written result rests on the control's schedule over "
        "several cycles, which one step cannot show.",
    ("fft_engine", "u_twiddle_gate"):
        "With running low the twiddle holds, and the butterflies read it a cycle after their pair. "
        "That no held twiddle reaches a written result rests on how running falls and rises "
        "against the stage schedule, over several cycles.",
    ("fft_bfly", "u_pipe_gate"): "The gate came with release 1.1, not with release 1.3.",
    ("sram_64x64", "u_data_gate"): "The gate came with release 1.1, not with release 1.3.",
}


# The kit macros' port enable pins, one per port letter.
MACRO = re.compile(r"^RM_IHPSG13_")
MACRO_ENABLE = "{}_MEN"

FLIP_FLOPS = {"$dff", "$adff", "$aldff", "$dffsr"}
ASYNC_PINS = {
    "ARST": "ARST_POLARITY",
    "ALOAD": "ALOAD_POLARITY",
    "SET": "SET_POLARITY",
    "CLR": "CLR_POLARITY",
}
SEQUENTIAL = re.compile(r"dff|dlatch|^\$sr$|^\$ff$|^\$mem|^\$fsm")

GATE_MODEL = """(* blackbox *)
module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);
endmodule
"""


class CheckError(Exception):
    pass


# LIBERTY
# Integrated clock gate cells and the role of each of their pins.
def liberty_gates(paths):
    gates = {}
    for path in paths:
        depth = 0
        cell = cell_depth = pin = pin_depth = None
        with open(path, errors="replace") as liberty:
            for line in liberty:
                found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    cell, cell_depth = found.group(1), depth
                found = re.match(r'\s*pin\s*\(\s*"?([\w\[\]:]+)"?\s*\)', line)
                if found and cell:
                    pin, pin_depth = found.group(1), depth
                if cell and "clock_gating_integrated_cell" in line:
                    gates.setdefault(cell, {})
                found = re.match(r'\s*clock_gate_(enable|test|clock|out)_pin\s*:\s*"?true"?', line)
                if found and cell and pin:
                    gates.setdefault(cell, {})[found.group(1)] = pin
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return gates


# YOSYS RUNS
def run_yosys(work, name, commands, timeout):
    script = work / f"{name}.ys"
    log = work / f"{name}.log"
    script.write_text("\n".join(commands) + "\n")
    try:
        done = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                              stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys run {name} passed its {timeout} s limit, see {log}")
    if done.returncode != 0:
        tail = log.read_text(errors="replace").strip().splitlines()[-3:] if log.exists() else []
        raise CheckError(f"yosys run {name} failed: {' / '.join(tail)} (see {log})")


def read_commands(model, libraries):
    commands = [f"read_verilog -lib {model}"] if model else []
    commands += [f"read_liberty -lib {path}" for path in libraries]
    return commands


# NETLIST
class Netlist:
    def __init__(self, module):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        self.readers = defaultdict(list)
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = (None, name, index)
                else:
                    self.readers[bit].append((None, name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise CheckError(f"no direction for pin {pin} of cell {name} ({cell['type']})")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions[pin] == "output":
                        self.driver[bit] = (name, pin, index)
                    elif directions[pin] == "input":
                        self.readers[bit].append((name, pin, index))
                    else:
                        raise CheckError(f"pin {pin} of cell {name} is bidirectional")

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
                    self.names[bit] = (name, position, width)

    def kind(self, name):
        kind = self.cells[name]["type"]
        if kind in FLIP_FLOPS:
            return "flop"
        if kind == "clock_gate":
            return "gate"
        if not kind.startswith("$"):
            return "blackbox"
        if SEQUENTIAL.search(kind):
            return "unsupported"
        return "logic"

    def pin(self, name, pin):
        return self.cells[name]["connections"][pin]

    # The net that a chain of buffers copies.
    def root(self, bit):
        seen = set()
        while isinstance(bit, int) and bit in self.driver and bit not in seen:
            seen.add(bit)
            cell, _, index = self.driver[bit]
            if cell is None or self.cells[cell]["type"] != "$buf":
                break
            bit = self.pin(cell, "A")[index]
        return bit

    def label(self, bits):
        pieces = []
        for bit in bits:
            name, position, width = self.names.get(bit, (f"bit {bit}", 0, 1))
            if pieces and pieces[-1][0] == name and pieces[-1][2] == position - 1:
                pieces[-1][2] = position
            else:
                pieces.append([name, position, position, width])
        text = []
        for name, low, high, width in pieces:
            if width == 1 or (low == 0 and high == width - 1):
                text.append(name)
            elif low == high:
                text.append(f"{name}[{low}]")
            else:
                text.append(f"{name}[{high}:{low}]")
        return ", ".join(text)

    # Loads of a clock net, followed through buffers.
    def clock_loads(self, bits):
        flops, others = [], []
        pending = [bit for bit in bits if isinstance(bit, int)]
        seen = set(pending)
        while pending:
            bit = pending.pop()
            for cell, pin, index in self.readers[bit]:
                if cell is None:
                    others.append(f"output port {pin}")
                elif self.cells[cell]["type"] == "$buf":
                    out = self.pin(cell, "Y")[index]
                    if isinstance(out, int) and out not in seen:
                        seen.add(out)
                        pending.append(out)
                elif self.kind(cell) == "flop" and pin == "CLK":
                    flops.append(cell)
                else:
                    others.append(f"pin {pin} of {cell} ({self.cells[cell]['type']})")
        return sorted(set(flops)), sorted(set(others))

    # Registers and other sources behind a set of bits, through logic only.
    def sources(self, bits):
        flops = defaultdict(set)
        others = set()
        pending = [bit for bit in bits if isinstance(bit, int)]
        seen = set(pending)
        while pending:
            bit = pending.pop()
            if bit not in self.driver:
                others.add(f"undriven {self.label([bit])}")
                continue
            cell, pin, index = self.driver[bit]
            if cell is None:
                others.add(f"input {pin}")
            elif self.kind(cell) == "logic":
                directions = self.cells[cell]["port_directions"]
                for name, inputs in self.cells[cell]["connections"].items():
                    if directions[name] != "input":
                        continue
                    for source in inputs:
                        if isinstance(source, int) and source not in seen:
                            seen.add(source)
                            pending.append(source)
            elif self.kind(cell) == "flop":
                flops[cell].add(index)
            else:
                others.add(f"{cell}.{pin}")
        return flops, others

    # Pins that a set of bits reaches through logic.
    def reach(self, bits):
        pins = set()
        pending = [bit for bit in bits if isinstance(bit, int)]
        seen = set(pending)
        while pending:
            bit = pending.pop()
            for cell, pin, _ in self.readers[bit]:
                if cell is None:
                    pins.add((None, pin))
                elif self.kind(cell) == "logic":
                    directions = self.cells[cell]["port_directions"]
                    for name, outputs in self.cells[cell]["connections"].items():
                        if directions[name] != "output":
                            continue
                        for out in outputs:
                            if isinstance(out, int) and out not in seen:
                                seen.add(out)
                                pending.append(out)
                else:
                    pins.add((cell, pin))
        return pins


# ELABORATION
def rtl_files(rtl):
    files = sorted(path for path in rtl.glob("*.sv") if path.name != "clock_gate.sv")
    return [path for path in files if path.name.endswith("_pkg.sv")] + \
           [path for path in files if not path.name.endswith("_pkg.sv")]


def check_wrapper(rtl, work, libraries, icg_cells, timeout):
    source = rtl / "clock_gate.sv"
    if not source.exists():
        raise CheckError(f"no {source}")
    run_yosys(work, "wrapper", read_commands(None, libraries) + [
        f"read_slang -j 1 --top clock_gate {source}",
        "hierarchy -top clock_gate -purge_lib",
        f"write_json {work / 'wrapper.json'}",
    ], timeout)
    module = json.loads((work / "wrapper.json").read_text())["modules"].get("clock_gate")
    if module is None:
        raise CheckError("the wrapper module clock_gate was not elaborated")
    ports = module["ports"]
    expected = {"clk": "input", "enable": "input", "test_enable": "input", "gated_clk": "output"}
    if {name: port["direction"] for name, port in ports.items()} != expected:
        raise CheckError(f"clock_gate's ports differ from the model's: {sorted(ports)}")

    netlist = Netlist(module)
    kit = [(name, cell) for name, cell in module["cells"].items() if cell["type"] != "$buf"]
    if len(kit) != 1 or kit[0][1]["type"] not in icg_cells:
        raise CheckError("clock_gate holds other than one integrated clock gate cell: "
                         + ", ".join(cell["type"] for _, cell in kit))
    name, cell = kit[0]
    roles = icg_cells[cell["type"]]
    wiring = {"enable": "enable", "test": "test_enable", "clock": "clk", "out": "gated_clk"}
    for role, port in wiring.items():
        if role == "test" and role not in roles:
            continue
        pin = roles.get(role)
        if pin is None or pin not in cell["connections"]:
            raise CheckError(f"{cell['type']} has no {role} pin in the Liberty")
        wired = [netlist.root(bit) for bit in cell["connections"][pin]]
        if wired != [netlist.root(bit) for bit in ports[port]["bits"]]:
            raise CheckError(f"{port} of clock_gate does not reach the {role} pin {pin} of {cell['type']}")
    return f"enable drives {roles['enable']}, test_enable drives {roles.get('test', 'no pin')}, " \
           f"clk drives {roles['clock']} and gated_clk is {roles['out']} of {cell['type']} ({name})"


def survey(rtl, work, model, libraries, icg_cells, timeout):
    files = " ".join(str(path) for path in rtl_files(rtl))
    gates_file = work / "survey_gates.txt"
    cells_file = work / "survey_kit_gates.txt"
    kit_types = " ".join(f"t:{cell}" for cell in sorted(icg_cells))
    run_yosys(work, "survey", read_commands(model, libraries) + [
        f"read_slang -j 1 --keep-hierarchy {files}",
        f"select -write {gates_file} t:clock_gate",
        f"select -write {cells_file} {kit_types}",
    ], timeout)
    found = defaultdict(list)
    for path, what in ((gates_file, "gate"), (cells_file, "kit")):
        if not path.exists():
            raise CheckError(f"the survey wrote no {path}")
        for line in path.read_text().splitlines():
            if not line.strip():
                continue
            parsed = re.fullmatch(r"([^$/]+)(\$[^/]*)?/(.+)", line.strip())
            if not parsed:
                raise CheckError(f"unparsed survey line: {line}")
            found[what].append((parsed.group(1), parsed.group(3), line.strip()))
    return found


def elaborate(module, rtl, work, model, libraries, timeout):
    files = " ".join(str(path) for path in rtl_files(rtl))
    netlist = work / f"{module}.json"
    run_yosys(work, module, read_commands(model, libraries) + [
        f"read_slang -j 1 --top {module} {files}",
        f"hierarchy -top {module} -purge_lib",
        "memory_collect",
        "memory_map",
        "dffunmap",
        f"write_json {netlist}",
    ], timeout)
    design = json.loads(netlist.read_text())["modules"]
    if module not in design:
        raise CheckError(f"module {module} is missing after elaboration")
    return design[module]


# CUT NETLIST
# Every register becomes a free present state and an exposed next state, so
# that the check is combinational over any state and any input. Clock gates
# and macros are cut the same way: their outputs become free inputs.
SAFE = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")


def cut_netlist(module, netlist, exposed):
    ports = {}
    for name, port in module["ports"].items():
        if not SAFE.match(name):
            raise CheckError(f"port name {name} is not a plain identifier")
        ports[name] = port
    cells = {}
    registers = {}
    gates = {}
    resets = {}
    for name, cell in module["cells"].items():
        kind = netlist.kind(name)
        if kind == "flop":
            index = len(registers)
            registers[name] = index
            ports[f"state_{index}"] = {"direction": "input", "bits": cell["connections"]["Q"]}
            ports[f"next_{index}"] = {"direction": "output", "bits": cell["connections"]["D"]}

            # Asynchronous controls are exposed so that they can be held inactive.
            for pin, polarity in ASYNC_PINS.items():
                if pin in cell["connections"]:
                    active = int(str(cell["parameters"][polarity]), 2) & 1
                    for bit in map(netlist.root, cell["connections"][pin]):
                        if isinstance(bit, int):
                            resets[bit] = 1 - active
                        elif bit == str(active):
                            raise CheckError(f"register {netlist.label(cell['connections']['Q'])} "
                                             "is held in reset by a constant")
        elif kind == "gate":
            index = len(gates)
            gates[name] = index
            ports[f"enable_{index}"] = {"direction": "output", "bits": cell["connections"]["enable"]}
            ports[f"gated_{index}"] = {"direction": "input", "bits": cell["connections"]["gated_clk"]}
        elif kind == "blackbox":
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    ports[f"macro_{len(ports)}_{pin}"] = {"direction": "input",
                                                          "bits": cell["connections"][pin]}
        elif kind == "unsupported":
            raise CheckError(f"cell {name} is a {cell['type']}, which the check cannot step")
        else:
            cells[name] = cell
    for index, (bit, inactive) in enumerate(sorted(resets.items())):
        ports[f"reset_{index}"] = {"direction": "output", "bits": [bit]}
    for name, bits in exposed.items():
        ports[name] = {"direction": "output", "bits": bits}
    design = {"creator": "gate_hold_proof", "modules": {
        "gate_cut": {"attributes": {}, "ports": ports, "cells": cells, "netnames": module["netnames"]}}}
    inactive = {f"reset_{index}": value for index, (_, value) in enumerate(sorted(resets.items()))}
    held = sorted({f"{netlist.label([bit])} = {value}" for bit, value in resets.items()})
    return design, registers, gates, inactive, held


def declaration(direction, name, width):
    return f"  {direction} {'[' + str(width - 1) + ':0] ' if width > 1 else ''}{name}"


def write_checker(path, design, gate_index, asserts, inactive):
    ports = design["modules"]["gate_cut"]["ports"]
    inputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "input"]
    lines = ["module gate_check ("]
    lines.append(",\n".join(declaration("input", name, width) for name, width in inputs))
    lines.append(");")
    lines.append("")
    used = {name for _, _, names, _ in asserts for name in names}
    used = sorted(used | {f"enable_{gate_index}"} | set(inactive))
    for name in used:
        if not name.startswith("state_"):
            width = len(ports[name]["bits"])
            lines.append(declaration("wire", name, width).rstrip() + ";")
    lines.append("")
    connections = [f"    .{name}({name})" for name, _ in inputs]
    connections += [f"    .{name}({name})" for name in used if not name.startswith("state_")]
    lines.append("  gate_cut cut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  always @* begin")
    for name, value in sorted(inactive.items()):
        lines.append(f"    assume ({name} == 1'b{value});")
    lines.append(f"    if (!enable_{gate_index}) begin")
    for label, expression, _, gated in asserts:
        if gated:
            lines.append(f"      {label}: assert ({expression});")
    lines.append("    end")
    for label, expression, _, gated in asserts:
        if not gated:
            lines.append(f"    {label}: assert ({expression});")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def mask(width, positions):
    value = 0
    for position in positions:
        value |= 1 << position
    return f"{width}'h{value:x}"


# PROPERTIES
def plan_gate(key, gate_class, netlist, cell_name):
    cell = netlist.cells[cell_name]
    enable = cell["connections"]["enable"]
    flops, others = netlist.clock_loads(cell["connections"]["gated_clk"])
    plan = {
        "key": key,
        "class": gate_class,
        "enable": netlist.label(enable) if isinstance(enable[0], int) else f"constant {enable[0]}",
        "enable_bits": enable,
        "registers": flops,
        "other_loads": others,
        "notes": [],
        "flags": {},
        "access": {},
    }
    if not flops:
        raise CheckError(f"{key[0]}.{key[1]} drives no register")
    if gate_class not in PROVED:
        return plan
    if others:
        raise CheckError(f"{key[0]}.{key[1]}'s gated clock also reaches {', '.join(others)}, "
                         "which the check does not cover")

    if gate_class == STATE_EXACT:
        return plan

    if gate_class == VALID:
        # The valid bits are the registers that the enable is formed from.
        sources, _ = netlist.sources(enable)
        for flop, positions in sources.items():
            if flop in flops:
                plan["notes"].append(f"{netlist.label(netlist.pin(flop, 'Q'))} feeds the enable "
                                     "but is behind the gate, so it is not a valid bit")
                continue
            plan["flags"][flop] = sorted(positions)
        if not plan["flags"]:
            raise CheckError(f"{key[0]}.{key[1]}'s enable is formed from no register, "
                             "so no valid bit was found")
        return plan

    # Bank access: the enable pin of each macro port whose address, data or
    # mask the held registers reach, and the registers behind that pin.
    held_bits = [bit for flop in flops for bit in netlist.pin(flop, "Q")]
    reached = netlist.reach(held_bits)
    macro_ports = set()
    other_readers = set()
    for reader, pin in reached:
        if reader is not None and MACRO.match(netlist.cells[reader]["type"]):
            macro_ports.add((reader, pin.split("_")[0]))
        elif reader is None:
            other_readers.add(f"output {pin}")
        else:
            other_readers.add(f"{netlist.label(netlist.pin(reader, 'Q'))}"
                              if netlist.kind(reader) == "flop" else f"{reader}.{pin}")
    if not macro_ports:
        raise CheckError(f"the registers behind {key[0]}.{key[1]} reach no macro")
    for macro, letter in sorted(macro_ports):
        enable_pin = MACRO_ENABLE.format(letter)
        if enable_pin not in netlist.cells[macro]["connections"]:
            raise CheckError(f"macro {macro} has no pin {enable_pin}")
        bits = netlist.pin(macro, enable_pin)
        sources, unregistered = netlist.sources(bits)
        if not sources or unregistered:
            raise CheckError(f"{enable_pin} of {macro} is not formed from registers alone "
                             f"({', '.join(sorted(unregistered)) or 'no register'})")
        for flop, positions in sources.items():
            plan["flags"].setdefault(flop, set()).update(positions)
        plan["access"][f"access_{len(plan['access'])}"] = (f"{macro}.{enable_pin}", bits)
    plan["flags"] = {flop: sorted(positions) for flop, positions in plan["flags"].items()}
    if other_readers:
        plan["notes"].append("the held registers are also read by: " + ", ".join(sorted(other_readers)))
    return plan


def property_text(plan, netlist):
    enable = plan["enable"]
    if plan["class"] == STATE_EXACT:
        return f"with {enable} low, every register behind the gate has next state equal to present state"
    flags = ", ".join(netlist.label([netlist.pin(flop, "Q")[p] for p in positions])
                      for flop, positions in sorted(plan["flags"].items()))
    if plan["class"] == ACCESS:
        pins = [pin for pin, _ in plan["access"].values()]
        pins = f"the enable pin {pins[0]} is" if len(pins) == 1 else f"the enable pins {', '.join(pins)} are"
        return (f"with {enable} low, the access flags ({flags}) are all zero in the next cycle, "
                f"and with those flags zero {pins} low, so no bank reads the held values")
    return (f"with {enable} low, every valid bit of the pipeline ({flags}) is zero in the next "
            "cycle, so the held stages are not read")


def build_check(plan, netlist, design, registers, gates, inactive, gate_dir):
    gate_index = gates[plan["key"][1]]
    asserts = []
    if plan["class"] == STATE_EXACT:
        for flop in plan["registers"]:
            index = registers[flop]
            asserts.append((f"hold_{index}", f"next_{index} == state_{index}",
                            [f"next_{index}", f"state_{index}"], True))
    else:
        idle = []
        for flop, positions in sorted(plan["flags"].items()):
            index = registers[flop]
            width = len(netlist.pin(flop, "Q"))
            asserts.append((f"idle_{index}", f"(next_{index} & {mask(width, positions)}) == {width}'h0",
                            [f"next_{index}"], True))
            idle.append((f"((state_{index} & {mask(width, positions)}) == {width}'h0)", f"state_{index}"))
        for name in plan["access"]:
            asserts.append((f"{name}_low", f"!({' && '.join(text for text, _ in idle)}) || {name} == 1'b0",
                            [name] + [state for _, state in idle], False))
    gate_dir.mkdir(parents=True, exist_ok=True)
    (gate_dir / "gate_cut.json").write_text(json.dumps(design))
    write_checker(gate_dir / "gate_check.v", design, gate_index, asserts, inactive)
    return gate_index


def write_sby(gate_dir, engine, timeout):
    (gate_dir / "gate_check.sby").write_text("\n".join([
        "[options]",
        "mode prove",
        "depth 1",
        f"timeout {timeout}",
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        "read_json gate_cut.json",
        "read -formal gate_check.v",
        "prep -top gate_check",
        "",
        "[files]",
        "gate_cut.json",
        "gate_check.v",
        "",
    ]))


def run_sby(gate_dir, timeout):
    start = time.monotonic()

    # The run gets a process group of its own, so that a run past its limit
    # is ended together with its solvers.
    process = subprocess.Popen(["sby", "-j", "1", "-f", "gate_check.sby"], cwd=gate_dir, text=True,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout + 60)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return "TIMEOUT", time.monotonic() - start, "the run passed its time limit"
    seconds = time.monotonic() - start
    (gate_dir / "sby.log").write_text(output)

    status_file = gate_dir / "gate_check" / "status"
    words = status_file.read_text().split() if status_file.exists() else []
    answers = [line.split("] ", 1)[-1].strip() for line in output.splitlines() if "DONE (" in line]
    return (words[0] if words else "ERROR"), seconds, (answers[-1] if answers else "no answer line")


# COUNTEREXAMPLE
def read_vcd(path):
    ids = {}
    values = {}
    depth = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth += 1
            elif words[0] == "$upscope":
                depth -= 1
            elif words[0] == "$var" and depth == 1:
                ids[words[3]] = words[4]
            elif words[0].startswith("#") and words[0] != "#0":
                break
            elif words[0][0] in "01xz" and len(words) == 1 and words[0][1:] in ids:
                values[ids[words[0][1:]]] = words[0][0]
            elif words[0][0] == "b" and len(words) == 2 and words[1] in ids:
                values[ids[words[1]]] = words[0][1:]
    return values


def number(text):
    if text is None:
        return None
    return int(text, 2) if re.fullmatch(r"[01]+", text) else None


def show(value, width):
    if value is None:
        return "?"
    return str(value) if width <= 4 else f"{width}'h{value:x}"


def counterexample(plan, module, netlist, registers, gate_index, gate_dir):
    traces = sorted((gate_dir / "gate_check").glob("engine_*/trace*.vcd"))
    if not traces:
        return ["the solver wrote no trace"], "no trace"
    values = read_vcd(traces[0])

    def value(flop, prefix):
        return number(values.get(f"{prefix}_{registers[flop]}"))

    def width(flop):
        return len(netlist.pin(flop, "Q"))

    def label(flop):
        return netlist.label(netlist.pin(flop, "Q"))

    # Registers that move while the gate is closed
    moved = []
    if plan["class"] == STATE_EXACT:
        for flop in plan["registers"]:
            present, following = value(flop, "state"), value(flop, "next")
            if present is None or following is None or present != following:
                moved.append((flop, f"{label(flop)} changes from {show(present, width(flop))} "
                                    f"to {show(following, width(flop))}"))
    else:
        for flop, positions in sorted(plan["flags"].items()):
            following = value(flop, "next")
            raised = [p for p in positions if following is None or (following >> p) & 1]
            if raised:
                bits = netlist.pin(flop, "Q")
                moved.append((flop, f"{netlist.label([bits[p] for p in raised])} is set in the next cycle"))

    def idle(flop, positions):
        present = value(flop, "state")
        return present is not None and not any((present >> p) & 1 for p in positions)

    flags_idle = all(idle(flop, positions) for flop, positions in plan["flags"].items())
    for name, (pin, _) in plan["access"].items():
        if flags_idle and number(values.get(name)) != 0:
            moved.append((None, f"{pin} is high with every access flag zero"))

    inputs = [f"{name} = {show(number(values.get(name)), len(port['bits']))}"
              for name, port in module["ports"].items() if port["direction"] == "input"]
    sources, _ = netlist.sources(plan["enable_bits"])
    shown = sorted(set(sources) | set(plan["flags"]) | {flop for flop, _ in moved if flop}, key=label)
    state = [f"{label(flop)} = {show(value(flop, 'state'), width(flop))}" for flop in shown]
    lines = [
        f"enable {plan['enable']} = {values.get(f'enable_{gate_index}', '?')}",
        "inputs: " + ", ".join(inputs),
        "state: " + ", ".join(state),
        "would change: " + ("; ".join(text for _, text in moved) or "nothing read from the trace"),
    ]

    # The whole state goes to a file of its own.
    full = [f"{label(flop)} = {show(value(flop, 'state'), width(flop))}"
            for flop in sorted(registers, key=label)]
    (gate_dir / "counterexample.txt").write_text("\n".join(lines + ["", "all registers:"] + full) + "\n")
    reason = "; ".join(text for _, text in moved[:3])
    if len(moved) > 3:
        reason += f"; and {len(moved) - 3} more"
    return lines, reason or "see the trace"


# MAIN
def gate_name(key):
    return f"{key[0]}.{key[1]}"


def folder_name(key):
    return re.sub(r"[^A-Za-z0-9_.]+", "_", gate_name(key)).replace("_.", ".").strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--liberty", action="append", default=[], type=Path)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each solver run")
    parser.add_argument("--engine", default="smtbmc z3")
    args = parser.parse_args()

    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    report_path = out / "report.txt"
    report_path.unlink(missing_ok=True)
    for old in ("work", "gates"):
        shutil.rmtree(out / old, ignore_errors=True)
    work = out / "work"
    work.mkdir()
    model = work / "clock_gate_model.v"
    model.write_text(GATE_MODEL)

    report = [
        "CLOCK GATE HOLD PROOF",
        f"RTL: {args.rtl}",
        f"Solver: SBY, engine {args.engine}, prove mode at depth 1.",
        "Each property is proved on the next-state functions of the module, with every",
        "register's present state and every input free and the asynchronous resets held",
        "inactive. clock_gate is replaced by a black box of our own, and each property reads",
        "the net on its enable pin. The wrapper is checked against the kit cell below.",
        "",
    ]
    summary = []
    failed = False

    def finish():
        report.append("SUMMARY")
        report.extend(summary)
        report.append(f"result: {'FAIL' if failed else 'PASS'}")
        report_path.write_text("\n".join(report) + "\n")
        print("\n".join(summary))
        print(f"result: {'FAIL' if failed else 'PASS'} (report in {report_path})")
        sys.exit(1 if failed else 0)

    try:
        if not args.rtl.is_dir():
            raise CheckError(f"no RTL folder {args.rtl}")
        if not rtl_files(args.rtl):
            raise CheckError(f"no SystemVerilog files in {args.rtl}")
        if not args.liberty:
            raise CheckError("no Liberty files were given")
        for path in args.liberty:
            if not path.exists():
                raise CheckError(f"no Liberty file {path}")
        icg_cells = liberty_gates(args.liberty)
        if not icg_cells:
            raise CheckError("the Liberty files hold no integrated clock gate cell")

        # WRAPPER
        wiring = check_wrapper(args.rtl, work, args.liberty, icg_cells, args.timeout)
        report += ["WRAPPER", f"clock_gate: {wiring}: PASS", ""]
        summary.append("result wrapper clock_gate: PASS")

        # CLASSIFICATION
        found = survey(args.rtl, work, model, args.liberty, icg_cells, args.timeout)
        instances = defaultdict(int)
        for module, cell, _ in found["gate"]:
            instances[(module, cell)] += 1
        report.append("CLOCK GATES IN THE RTL")
        for key, count in sorted(instances.items()):
            gate_class = GATES.get(key, "not classified")
            report.append(f"{gate_name(key):40s} {gate_class}, {count} in the hierarchy")
        report.append("")
        problems = [f"clock gate {gate_name(key)} is not classified"
                    for key in sorted(set(instances) - set(GATES))]
        problems += [f"listed clock gate {gate_name(key)} is missing from the RTL"
                     for key in sorted(set(GATES) - set(instances))]
        problems += [f"kit clock gate cell outside the wrapper: {line}" for _, _, line in found["kit"]]
        if problems:
            raise CheckError("; ".join(problems))
        summary.append(f"result classification: PASS ({len(instances)} gates, all classified)")
    except CheckError as error:
        failed = True
        report += [f"FAIL: {error}", ""]
        summary.append(f"result setup: FAIL ({error})")
        finish()

    # ELABORATION
    def elaborate_one(module):
        try:
            return module, elaborate(module, args.rtl, work, model, args.liberty, args.timeout), None
        except CheckError as error:
            return module, None, str(error)

    netlists = {}
    errors = {}
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        for module, netlist, error in pool.map(elaborate_one, sorted({module for module, _ in GATES})):
            if error:
                errors[module] = error
            else:
                netlists[module] = netlist

    # PROPERTIES
    plans = {}
    jobs = []
    for key, gate_class in GATES.items():
        module, cell = key
        try:
            if module in errors:
                raise CheckError(errors[module])
            netlist = Netlist(netlists[module])
            if cell not in netlist.cells or netlist.cells[cell]["type"] != "clock_gate":
                raise CheckError(f"{gate_name(key)} is missing from the elaborated {module}")
            plan = plan_gate(key, gate_class, netlist, cell)
            plan["netlist"] = netlist
            if gate_class in PROVED:
                exposed = {name: bits for name, (_, bits) in plan["access"].items()}
                design, registers, gates, inactive, plan["resets"] = \
                    cut_netlist(netlists[module], netlist, exposed)
                plan["dir"] = out / "gates" / folder_name(key)
                plan["gate_index"] = \
                    build_check(plan, netlist, design, registers, gates, inactive, plan["dir"])
                plan["register_index"] = registers
                write_sby(plan["dir"], args.engine, args.timeout)
                jobs.append(key)
            plans[key] = plan
        except CheckError as error:
            plans[key] = {"error": str(error)}

    # PROOFS
    def prove(key):
        return key, run_sby(plans[key]["dir"], args.timeout)

    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        for key, (status, seconds, answer) in pool.map(prove, jobs):
            plans[key].update(status=status, seconds=seconds, answer=answer)

    # REPORT
    for key, gate_class in GATES.items():
        plan = plans[key]
        name = gate_name(key)
        report += [name, f"  class: {gate_class}"]
        if "error" in plan:
            failed = True
            report += [f"  result: FAIL ({plan['error']})", ""]
            summary.append(f"result {name}: FAIL ({plan['error']})")
            continue
        netlist = plan["netlist"]
        labels = [netlist.label(netlist.pin(flop, "Q")) for flop in plan["registers"]]
        bits = sum(len(netlist.pin(flop, "Q")) for flop in plan["registers"])
        report.append(f"  enable: {plan['enable']}")
        report.append(f"  registers behind the gate ({len(labels)}, {bits} bits): {', '.join(labels)}")
        if plan["other_loads"]:
            report.append(f"  other loads of the gated clock: {', '.join(plan['other_loads'])}")
        report += [f"  note: {note}" for note in plan["notes"]]
        if gate_class in (SCHEDULE, LOAD):
            report += [f"  not proved here: {NOT_PROVED[key]}",
                       "  left to: the chip testbench, which compares every transformed bin of a pulse",
                       "  (+test=strong reads back all four transpose banks) and each pulse's results", ""]
            summary.append(f"result {name}: NOT PROVED (left to the chip testbench's results)")
            continue
        if gate_class not in PROVED:
            report += [f"  not checked: {NOT_PROVED[key]}", ""]
            summary.append(f"result {name}: NOT CHECKED ({gate_class})")
            continue
        report.append(f"  property: {property_text(plan, netlist)}")
        report.append(f"  resets held inactive: {', '.join(plan['resets']) or 'none'}")
        status, seconds, answer = plan["status"], plan["seconds"], plan["answer"]
        if status == "PASS":
            report.append(f"  result: PASS ({args.engine}: {answer}, {seconds:.1f} s)")
            summary.append(f"result {name}: PASS ({seconds:.1f} s)")
        elif status == "FAIL":
            failed = True
            lines, reason = counterexample(plan, netlists[key[0]], netlist, plan["register_index"],
                                           plan["gate_index"], plan["dir"])
            report.append(f"  result: FAIL ({args.engine}: {answer}, {seconds:.1f} s)")
            report += [f"  counterexample: {line}" for line in lines]
            summary.append(f"result {name}: FAIL ({seconds:.1f} s, counterexample: {reason})")
        else:
            failed = True
            report.append(f"  result: FAIL (no proof: {status}, {answer}, {seconds:.1f} s)")
            summary.append(f"result {name}: FAIL (no proof: {status}, {seconds:.1f} s)")
        report.append("")
    finish()


if __name__ == "__main__":
    main()
