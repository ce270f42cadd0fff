#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r"spare_g(\d+)_(.+)_(\d+)$")
REGISTER = re.compile(r"sg13g2_\w*df")
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap)_")
NOT_LOGIC_CLASSES = ("CORE SPACER", "CORE WELLTAP")
TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|#.*|(?:\\.|[^\s\\])+')


class ParseError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# CELL LEF
# Only the macro's own CLASS and SIZE count, not those of its pins and ports.
def read_lef(path):
    cells = {}
    name = None
    in_body = False
    try:
        stream = open(path, errors="replace")
    except OSError as error:
        raise ParseError(f"cannot read LEF {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            tokens = line.split("#")[0].split()
            if not tokens:
                continue
            if tokens[0] == "MACRO" and len(tokens) >= 2:
                name = tokens[1]
                in_body = False
                cells[name] = {"class": "", "size": None}
            elif name is None:
                continue
            elif tokens[0] in ("PIN", "OBS"):
                in_body = True
            elif tokens[:2] == ["END", name]:
                name = None
            elif in_body:
                continue
            elif tokens[0] == "CLASS":
                cells[name]["class"] = " ".join(token for token in tokens[1:] if token != ";")
            elif tokens[0] == "SIZE":
                try:
                    if tokens[2] != "BY":
                        raise ValueError
                    cells[name]["size"] = (float(tokens[1]), float(tokens[3]))
                except (IndexError, ValueError):
                    raise ParseError(f"{path}:{number}: cannot read the SIZE of {name}")
    if name is not None:
        raise ParseError(f"{path}: ends inside MACRO {name}")
    if not cells:
        raise ParseError(f"{path}: no MACRO found")
    return cells


# DEF COMPONENTS
def component(tokens, path, number):
    if len(tokens) < 2 or tokens[0] in ("+", ";") or tokens[1] == "+":
        raise ParseError(f"{path}:{number}: component without a name and master")
    name, master = unescape(tokens[0]), tokens[1]
    status, location = "UNPLACED", None
    position = 2
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise ParseError(f"{path}:{number}: unexpected '{tokens[position]}' in component {name}")
        keyword = tokens[position + 1]
        position += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            point = tokens[position:position + 5]
            if len(point) < 5 or point[0] != "(" or point[3] != ")":
                raise ParseError(f"{path}:{number}: cannot read the location of {name}")
            try:
                location = (int(point[1]), int(point[2]))
            except ValueError:
                raise ParseError(f"{path}:{number}: cannot read the location of {name}")
            status = keyword
            position += 5
        else:
            if keyword == "UNPLACED":
                status = keyword
            while position < len(tokens) and tokens[position] != "+":
                position += 1
    return {"name": name, "master": master, "status": status, "location": location}


def read_def(path):
    design, units, declared = None, None, None
    components = []
    entry, entry_line = None, 0
    try:
        stream = open(path, errors="replace")
    except OSError as error:
        raise ParseError(f"cannot read DEF {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            tokens = [token for token in TOKEN.findall(line) if not token.startswith("#")]
            if not tokens:
                continue

            # Header statements up to the section
            if declared is None:
                if tokens[0] == "DESIGN" and len(tokens) > 1:
                    design = tokens[1]
                elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    try:
                        units = int(tokens[3])
                    except (IndexError, ValueError):
                        raise ParseError(f"{path}:{number}: cannot read UNITS DISTANCE MICRONS")
                elif tokens[0] == "COMPONENTS":
                    if units is None:
                        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS before COMPONENTS")
                    try:
                        declared = int(tokens[1])
                    except (IndexError, ValueError):
                        raise ParseError(f"{path}:{number}: cannot read the COMPONENTS count")
                continue

            # Entries, which may run over several lines
            position = 0
            while position < len(tokens):
                token = tokens[position]
                position += 1
                if entry is not None:
                    if token == ";":
                        components.append(component(entry, path, entry_line))
                        entry = None
                    else:
                        entry.append(token)
                elif token == "-":
                    entry, entry_line = [], number
                elif token == "END" and tokens[position:position + 1] == ["COMPONENTS"]:
                    if len(components) != declared:
                        raise ParseError(f"{path}: COMPONENTS declares {declared} but lists {len(components)}")
                    return design, units, components
                else:
                    raise ParseError(f"{path}:{number}: unexpected '{token}' in COMPONENTS")
    if declared is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    raise ParseError(f"{path}: ends inside COMPONENTS after {len(components)} of {declared} components")


# GROUPS AND DISTANCES
def nearest(point, centres):
    best = None
    for group, centre in centres.items():
        distance = abs(point[0] - centre[0]) + abs(point[1] - centre[1])
        if best is None or distance < best[0]:
            best = (distance, group)
    return best


def in_module(name, module):
    return name == module or name.startswith(module + ".") or name.startswith(module + "/")


def worst(registers):
    return max(registers, key=lambda register: register["distance"])


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a placed DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", required=True, help="standard cell LEF")
    parser.add_argument("--max-distance", type=float, required=True, help="um, every register")
    parser.add_argument("--max-dense-distance", type=float, help="um, registers of the dense modules")
    parser.add_argument("--dense-modules", nargs="+", default=[])
    parser.add_argument("--remove-group", type=int, metavar="N")
    options = parser.parse_args()
    if bool(options.dense_modules) != (options.max_dense_distance is not None):
        parser.error("--dense-modules and --max-dense-distance go together")

    try:
        cells = read_lef(options.lef)
        design, units, components = read_def(options.def_file)
    except ParseError as error:
        print(f"spare report: {error}", file=sys.stderr)
        return 2

    def fault(message):
        print(f"spare report: {message}", file=sys.stderr)
        return 2

    # SORT THE COMPONENTS
    groups = defaultdict(list)
    others = []
    for item in components:
        found = SPARE_NAME.match(item["name"])
        if found:
            groups[int(found.group(1))].append(item)
        else:
            others.append(item)
    if not groups:
        return fault(f"no spare groups (spare_gNNN_*) in {options.def_file}")
    if options.remove_group is not None:
        if options.remove_group not in groups:
            return fault(f"no group spare_g{options.remove_group:03d} to remove")
        del groups[options.remove_group]
    spares = [item for members in groups.values() for item in members]

    for item in spares:
        if item["master"] not in cells or cells[item["master"]]["size"] is None:
            return fault(f"spare master {item['master']} ({item['name']}) has no SIZE in {options.lef}")
        if item["location"] is None:
            return fault(f"spare cell {item['name']} is not placed")

    # AREA
    def area(item):
        width, height = cells[item["master"]]["size"]
        return width * height

    spare_area = sum(area(item) for item in spares)
    logic_area = 0.0
    not_logic = 0
    not_in_lef = Counter()
    for item in others:
        cell = cells.get(item["master"])
        if cell is None or cell["size"] is None:
            not_in_lef[item["master"]] += 1
        elif NOT_LOGIC.match(item["master"]) or cell["class"] in NOT_LOGIC_CLASSES:
            not_logic += 1
        else:
            logic_area += area(item)
    if logic_area == 0:
        return fault(f"no standard cells besides the spares in {options.def_file}")

    # REGISTERS
    scale = float(units)
    centres = {}
    for group, members in groups.items():
        centres[group] = (sum(item["location"][0] for item in members) / len(members) / scale,
                          sum(item["location"][1] for item in members) / len(members) / scale)
    registers = []
    for item in others:
        if not REGISTER.match(item["master"]):
            continue
        if item["location"] is None:
            return fault(f"register {item['name']} is not placed")
        point = (item["location"][0] / scale, item["location"][1] / scale)
        distance, group = nearest(point, centres)
        registers.append({"name": item["name"], "master": item["master"], "distance": distance, "group": group})
    if not registers:
        return fault(f"no registers in {options.def_file}")
    dense = {}
    for module in options.dense_modules:
        dense[module] = [register for register in registers if in_module(register["name"], module)]
        if not dense[module]:
            return fault(f"no registers in module {module}")

    # REPORT
    print(f"design {design}, {options.def_file}")
    if options.remove_group is not None:
        print(f"group spare_g{options.remove_group:03d} removed")
    print(f"groups: {len(groups)}")
    print("spare cells by master:")
    by_master = Counter(item["master"] for item in spares)
    for master in sorted(by_master):
        print(f"  {master:20s} {by_master[master]:6d}")
    ties = sum(1 for item in spares if SPARE_NAME.match(item["name"]).group(2) == "tie")
    print(f"  {'total':20s} {len(spares):6d} ({ties} of them tie the inputs)")
    print(f"spare area: {spare_area:.1f} um2, {100 * spare_area / logic_area:.2f}% of the other "
          f"standard cells ({logic_area:.1f} um2)")
    skipped = ", ".join(f"{master} {count}" for master, count in sorted(not_in_lef.items()))
    print(f"left out of that area: {not_logic} fill, decap and tap cells; "
          f"{sum(not_in_lef.values())} not in the cell LEF ({skipped or 'none'})")

    def describe(register):
        return (f"{register['distance']:.1f} um, {register['name']} ({register['master']}) "
                f"to spare_g{register['group']:03d}")

    overall = worst(registers)
    print(f"registers: {len(registers)}, largest distance {describe(overall)}")
    for module, members in dense.items():
        print(f"  {module}: {len(members)} registers, largest distance {describe(worst(members))}")
    if dense:
        dense_worst = worst([register for members in dense.values() for register in members])
        print(f"dense modules {' '.join(dense)}: largest distance {describe(dense_worst)}")

    # CHECKS
    failures = []
    counts = {group: Counter(item["master"] for item in members) for group, members in groups.items()}
    full = Counter()
    for count in counts.values():
        full |= count
    for group in sorted(groups):
        for master in sorted(full):
            if counts[group][master] < full[master]:
                failures.append(f"spare_g{group:03d} has {counts[group][master]} {master} where another "
                                f"group has {full[master]}")
    if overall["distance"] > options.max_distance:
        failures.append(f"register distance {describe(overall)} over the limit of {options.max_distance:g} um")
    if dense and dense_worst["distance"] > options.max_dense_distance:
        failures.append(f"dense module register distance {describe(dense_worst)} over the limit of "
                        f"{options.max_dense_distance:g} um")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    summary = f"PASS {len(groups)} complete groups, largest distance {overall['distance']:.1f} um " \
              f"(limit {options.max_distance:g})"
    if dense:
        summary += f", dense modules {dense_worst['distance']:.1f} um (limit {options.max_dense_distance:g})"
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
