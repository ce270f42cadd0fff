#!/usr/bin/env python3
import argparse
import re
import sys

# GATE SWAPS
# Each pair keeps its input pins, so only the cell name and the output pin
# change, but for the two gates with one inverted input, whose inputs swap
# names as well.
SWAPS = {
    "nand2": ("nor2", {}), "nor2": ("nand2", {}),
    "and2": ("or2", {}), "or2": ("and2", {}),
    "nand3": ("nor3", {}), "nor3": ("nand3", {}),
    "and3": ("or3", {}), "or3": ("and3", {}),
    "nand4": ("nor4", {}), "nor4": ("nand4", {}),
    "and4": ("or4", {}), "or4": ("and4", {}),
    "a21oi": ("o21ai", {}), "o21ai": ("a21oi", {}),
    "xor2": ("xnor2", {"X": "Y"}), "xnor2": ("xor2", {"Y": "X"}),
    "inv": ("buf", {"Y": "X"}),
    "nor2b": ("nand2b", {"A": "B", "B_N": "A_N"}), "nand2b": ("nor2b", {"B": "A", "A_N": "B_N"}),
}
PASS_CELL = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
OUTPUT_PINS = ("X", "Y", "Q", "L_HI", "L_LO")

STATEMENT = re.compile(r"[^;]*;", re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATIONS = ("input", "output", "inout", "wire", "assign", "supply0", "supply1")


def fail(message):
    sys.exit(f"netlist_copy: {message}")


def split_module(text):
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        fail("the netlist must hold exactly one module")
    start = text.index("module ")
    header_end = text.index(";", start) + 1
    end = text.rindex("endmodule")
    statements = STATEMENT.findall(text[header_end:end])
    rest = text[header_end:end][sum(len(statement) for statement in statements):]
    if rest.strip():
        fail(f"text left over after the last statement: {rest.strip()[:60]}")
    return text[:header_end], statements, rest + text[end:]


def instances(statements):
    found = []
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if match and match.group(1) not in DECLARATIONS:
            pins = dict(PIN.findall(match.group(3)))
            found.append((index, match.group(1), match.group(2), pins))
    return found


def output_bits(statements, port):
    declaration = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?" + re.escape(port) + r"\s*;\s*$")
    for index, statement in enumerate(statements):
        match = declaration.match(statement)
        if match:
            if match.group(1) is None:
                return index, {port}
            high, low = sorted((int(match.group(1)), int(match.group(2))), reverse=True)
            return index, {f"{port}[{bit}]" for bit in range(low, high + 1)}
    fail(f"no output port {port}")


def remove_port(header, statements, port):
    header, count = re.subn(r"\s*\b" + re.escape(port) + r"\b\s*,|,\s*\b" + re.escape(port) + r"\b(?=\s*\))",
                            "", header)
    if count != 1:
        fail(f"port {port} is not in the module header")
    declaration, bits = output_bits(statements, port)
    dropped = {declaration}
    for index, cell, name, pins in instances(statements):
        if bits & set(pins.values()):
            dropped.add(index)
            print(f"  {port}: removed {cell} {name}")
    return header, [statement for index, statement in enumerate(statements) if index not in dropped]


def drop_cells(statements, names):
    dropped = set()
    for index, cell, name, pins in instances(statements):
        if cell in names or not pins:
            dropped.add(index)
    print(f"  dropped {len(dropped)} cells without logic")
    return [statement for index, statement in enumerate(statements) if index not in dropped]


def add_fault(statements, register):
    cells = instances(statements)
    drivers = {}
    for entry in cells:
        for pin, net in entry[3].items():
            if pin in OUTPUT_PINS:
                drivers[net] = entry
    flops = [entry for entry in cells
             if entry[2].lstrip("\\").split("$")[0] == register and "D" in entry[3]]
    if len(flops) != 1:
        fail(f"{len(flops)} registers are named {register}")

    # Buffers and delay cells on the way are passed, so that the fault lands
    # on a logic gate.
    net = flops[0][3]["D"]
    while True:
        if net not in drivers:
            fail(f"no cell drives {net}")
        index, cell, name, pins = drivers[net]
        if not PASS_CELL.match(cell):
            break
        net = pins["A"]

    match = re.match(r"^sg13g2_(\w+?)_(\d+)$", cell)
    if not match or match.group(1) not in SWAPS:
        fail(f"{name} ({cell}) has no swap")
    new_base, renames = SWAPS[match.group(1)]
    new_cell = f"sg13g2_{new_base}_{match.group(2)}"
    statement = statements[index].replace(cell, new_cell, 1)
    for old, new in renames.items():
        statement = statement.replace(f".{old}(", f".{new}(")
    statements[index] = statement
    print(f"  fault at {register}: {name} {cell} changed to {new_cell}")
    return statements


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist for the equivalence check.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--remove-port", action="append", default=[], help="output port to take off")
    parser.add_argument("--drop-cell", action="append", default=[],
                        help="cell without logic to leave out; cells without pins always are")
    parser.add_argument("--fault", help="register whose data gate gets another function")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        header, statements, tail = split_module(handle.read())
    for port in arguments.remove_port:
        header, statements = remove_port(header, statements, port)
    statements = drop_cells(statements, set(arguments.drop_cell))
    if arguments.fault:
        statements = add_fault(statements, arguments.fault)
    with open(arguments.target, "w") as handle:
        handle.write(header + "".join(statements) + tail)


if __name__ == "__main__":
    main()
