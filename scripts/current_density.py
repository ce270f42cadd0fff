#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time


class CheckError(Exception):
    pass


SEARCH_RADIUS = 25  # um around a via segment's nodes

# Shapes of equal width are named by the grid's own first
RANK = {"grid wire": 3, "via": 2, "level pin": 1, "cell pin": 0}

HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
          "Node1 Layer,Node1 X location,Node1 Y location,Current")

# DEF orientations applied to a point about the origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

UNIT_NOTE = [
    "DCCURRENTDENSITY of a routing layer is read in mA per um of the carrying shape's width, and on a",
    "cut layer in mA per um2 of cut area, as the LEF/DEF Language Reference defines them (LEF Syntax,",
    "sections Layer (Routing) and Layer (Cut)). A cut's limit is its layer's value times its area.",
]


def counted(number_, word):
    return f"{number_} {word}" if number_ == 1 else f"{number_} {word}s"


def fail(message):
    raise CheckError(message)


def tokenize(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return [word for word in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+', text) if not word.startswith("#")]


def number(word, where):
    try:
        return float(word)
    except ValueError:
        fail(f"{where}: '{word}' is not a number")


def statements(words):
    current = []
    for word in words:
        if word == ";":
            if current:
                current[0] = current[0].upper()
                yield current
            current = []
        else:
            current.append(word)
    if current:
        current[0] = current[0].upper()
        yield current


def block_end(words, start, name):
    for index in range(start, len(words) - 1):
        if words[index].upper() == "END" and words[index + 1] == name:
            return index
    fail(f"no END {name}")


def next_end(words, start):
    for index in range(start, len(words)):
        if words[index].upper() == "END":
            return index
    fail("no END")


def normal(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def transform(rect, orient, dx, dy):
    turn = ORIENTATIONS[orient]
    x1, y1 = turn(rect[0], rect[1])
    x2, y2 = turn(rect[2], rect[3])
    box = normal(x1, y1, x2, y2)
    return (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)


# VIA GEOMETRY
# A generated via (VIARULE with its parameters) or a fixed one (rectangles
# on its three layers). Shapes are relative to the via origin, in DEF units.
def generated_via(name, params, scale, units, where):
    try:
        cut_width, cut_height = params["CUTSIZE"]
        bottom, cut_layer, top = params["LAYERS"]
        space_x, space_y = params["CUTSPACING"]
        bottom_x, bottom_y, top_x, top_y = params["ENCLOSURE"]
    except (KeyError, ValueError):
        fail(f"{where}: via {name} lacks CUTSIZE, LAYERS, CUTSPACING or ENCLOSURE")
    if "PATTERN" in params:
        fail(f"{where}: via {name} has a cut PATTERN, which this check does not read")
    rows, columns = (int(value) for value in params.get("ROWCOL", (1, 1)))
    origin_x, origin_y = params.get("ORIGIN", (0, 0))
    offsets = params.get("OFFSET", (0, 0, 0, 0))
    cut_width, cut_height, space_x, space_y = (round(value * scale) for value in (cut_width, cut_height, space_x, space_y))
    bottom_x, bottom_y, top_x, top_y = (round(value * scale) for value in (bottom_x, bottom_y, top_x, top_y))
    origin_x, origin_y = round(origin_x * scale), round(origin_y * scale)
    offsets = [round(value * scale) for value in offsets]
    half_x = (columns * cut_width + (columns - 1) * space_x) / 2
    half_y = (rows * cut_height + (rows - 1) * space_y) / 2
    cut_box = (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)
    bottom_box = (cut_box[0] - bottom_x + offsets[0], cut_box[1] - bottom_y + offsets[1],
                  cut_box[2] + bottom_x + offsets[0], cut_box[3] + bottom_y + offsets[1])
    top_box = (cut_box[0] - top_x + offsets[2], cut_box[1] - top_y + offsets[3],
               cut_box[2] + top_x + offsets[2], cut_box[3] + top_y + offsets[3])
    return {
        "name": name, "bottom": bottom, "cut": cut_layer, "top": top,
        "shapes": {bottom: [bottom_box], top: [top_box]},
        "cut_box": cut_box, "cuts": rows * columns,
        "cut_area": cut_width * cut_height / units ** 2,
    }


def fixed_via(name, shapes, tech, units, where):
    layers = [layer for layer in shapes if layer in tech["layers"]]
    cuts = [layer for layer in layers if tech["layers"][layer]["type"] == "CUT"]
    metals = sorted((layer for layer in layers if tech["layers"][layer]["type"] == "ROUTING"),
                    key=lambda layer: tech["order"].index(layer))
    if len(cuts) != 1 or len(metals) != 2:
        fail(f"{where}: via {name} is not one cut layer between two metals")
    cut_rects = shapes[cuts[0]]
    box = (min(r[0] for r in cut_rects), min(r[1] for r in cut_rects),
           max(r[2] for r in cut_rects), max(r[3] for r in cut_rects))
    return {
        "name": name, "bottom": metals[0], "cut": cuts[0], "top": metals[1],
        "shapes": {metals[0]: shapes[metals[0]], metals[1]: shapes[metals[1]]},
        "cut_box": box, "cuts": len(cut_rects),
        "cut_area": min((r[2] - r[0]) * (r[3] - r[1]) for r in cut_rects) / units ** 2,
    }


# LEF
def read_lef(path, tech, macros):
    words = tokenize(path)
    index = 0
    while index < len(words):
        word = words[index].upper()
        if word == "END" and index + 1 < len(words) and words[index + 1] == "LIBRARY":
            break
        if word == "UNITS":
            end = block_end(words, index, "UNITS")
            for statement in statements(words[index + 1:end]):
                if statement[:2] == ["DATABASE", "MICRONS"]:
                    tech["units"] = int(number(statement[2], path))
            index = end + 2
        elif word == "LAYER":
            name = words[index + 1]
            end = block_end(words, index + 2, name)
            read_layer(name, words[index + 2:end], tech, path)
            index = end + 2
        elif word == "VIA":
            name = words[index + 1]
            end = block_end(words, index + 2, name)
            tech["lef_vias"][name] = (words[index + 2:end], path)
            index = end + 2
        elif word == "MACRO":
            index = read_macro(words, index, macros, path)
        elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
            index = block_end(words, index + 2, words[index + 1]) + 2
        elif word in ("PROPERTYDEFINITIONS", "SPACING"):
            index = block_end(words, index + 1, word) + 2
        elif word == "BEGINEXT":
            index = words.index("ENDEXT", index) + 1
        else:
            while index < len(words) and words[index] != ";":
                index += 1
            index += 1


def read_layer(name, body, tech, path):
    layer = {"type": None, "limit": None, "limit_note": None}
    for statement in statements(body):
        if statement[0] == "TYPE":
            layer["type"] = statement[1]
        elif statement[0] == "DCCURRENTDENSITY":
            if statement[1:2] == ["AVERAGE"] and len(statement) == 3:
                layer["limit"] = number(statement[2], path)
            else:
                layer["limit_note"] = "a table form of DCCURRENTDENSITY, which this check does not read"
    tech["layers"][name] = layer
    tech["order"].append(name)


def read_macro(words, index, macros, path):
    name = words[index + 1]
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "path": path}
    index += 2
    while True:
        if index >= len(words):
            fail(f"{path}: macro {name} has no END")
        word = words[index].upper()
        if word == "END" and words[index + 1] == name:
            macros[name] = macro
            return index + 2
        if word == "PIN":
            index = read_pin(words, index, macro, path)
        elif word == "OBS":
            index = next_end(words, index) + 1
        else:
            end = words.index(";", index)
            statement = [word] + words[index + 1:end]
            if statement[0] == "SIZE":
                macro["size"] = (number(statement[1], path), number(statement[3], path))
            elif statement[0] == "ORIGIN":
                macro["origin"] = (number(statement[1], path), number(statement[2], path))
            index = end + 1


def read_pin(words, index, macro, path):
    name = words[index + 1]
    shapes = []
    index += 2
    while True:
        word = words[index].upper()
        if word == "END" and words[index + 1] == name:
            macro["pins"][name] = shapes
            return index + 2
        if word == "PORT":
            end = next_end(words, index)
            layer = None
            for statement in statements(words[index + 1:end]):
                values = [w for w in statement[1:] if w not in ("MASK", "ITERATE")]
                if statement[0] == "LAYER":
                    layer = statement[1]
                elif statement[0] == "RECT":
                    if statement[1] == "MASK":
                        values = statement[3:]
                    shapes.append(("rect", layer, [number(v, path) for v in values[-4:]]))
                elif statement[0] == "POLYGON":
                    shapes.append(("polygon", layer, None))
                elif statement[0] == "VIA":
                    if statement[1] == "MASK":
                        values = statement[3:]
                    shapes.append(("via", values[-1], [number(v, path) for v in values[:2]]))
            index = end + 1
        else:
            index = words.index(";", index) + 1


def lef_via(name, tech):
    if name in tech["vias"]:
        return tech["vias"][name]
    if name not in tech["lef_vias"]:
        return None
    body, path = tech["lef_vias"][name]
    units = tech["units"]
    params = {}
    shapes = collections.defaultdict(list)
    layer = None
    for statement in statements(body):
        key = statement[0]
        if key == "VIARULE":
            params["VIARULE"] = statement[1]
        elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            params[key] = [number(v, path) for v in statement[1:]]
        elif key == "LAYERS":
            params[key] = statement[1:]
        elif key == "PATTERN":
            params[key] = statement[1]
        elif key == "LAYER":
            layer = statement[1]
        elif key == "RECT":
            values = [v for v in statement[1:] if v != "MASK"]
            x1, y1, x2, y2 = (round(number(v, path) * units) for v in values[-4:])
            shapes[layer].append(normal(x1, y1, x2, y2))
        elif key == "POLYGON":
            fail(f"{path}: via {name} has a polygon, which this check does not read")
    if "VIARULE" in params:
        via = generated_via(name, params, units, units, path)
    else:
        via = fixed_via(name, shapes, tech, units, path)
    tech["vias"][name] = via
    return via


# DEF
def def_section(text, name, path, required=True):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        if required:
            fail(f"{path}: no {name} section")
        return ""
    return match.group(1)


def def_statements(section):
    for statement in section.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words


def read_def_vias(section, tech, path):
    units = tech["units"]
    for words in def_statements(section):
        name = words[1]
        params = {}
        shapes = collections.defaultdict(list)
        index = 2
        while index < len(words):
            if words[index] != "+":
                fail(f"{path}: via {name}: unexpected '{words[index]}'")
            key = words[index + 1]
            index += 2
            values = []
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            if key == "VIARULE":
                params[key] = values[0]
            elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                params[key] = [number(v, path) for v in values]
            elif key == "LAYERS":
                params[key] = values
            elif key == "PATTERN":
                params[key] = values[0]
            elif key == "RECT":
                numbers = [int(v) for v in values if re.fullmatch(r"-?\d+", v)]
                shapes[values[0]].append(normal(*numbers[-4:]))
            elif key == "POLYGON":
                fail(f"{path}: via {name} has a polygon, which this check does not read")
        if "VIARULE" in params:
            tech["vias"][name] = generated_via(name, params, 1, units, path)
        else:
            tech["vias"][name] = fixed_via(name, shapes, tech, units, path)


def read_def(path, tech):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not design or not units:
        fail(f"{path}: no DESIGN or UNITS")
    if int(units.group(1)) != tech["units"]:
        fail(f"{path}: {units.group(1)} units per um, the technology LEF {tech['units']}")
    read_def_vias(def_section(text, "VIAS", path, required=False), tech, path)
    layout = {
        "design": design.group(1),
        "components": def_section(text, "COMPONENTS", path),
        "pins": def_section(text, "PINS", path, required=False),
        "nets": {},
    }
    for words in def_statements(def_section(text, "SPECIALNETS", path)):
        layout["nets"][words[1]] = words
    return layout


# NET SHAPES
class Grid:
    def __init__(self, step):
        self.step = step
        self.cells = collections.defaultdict(list)
        self.items = []

    def add(self, rect, item):
        number_ = len(self.items)
        self.items.append((rect, item))
        step = self.step
        for bx in range(int(rect[0] // step), int(rect[2] // step) + 1):
            for by in range(int(rect[1] // step), int(rect[3] // step) + 1):
                self.cells[(bx, by)].append(number_)

    def near(self, x, y, radius):
        found = {}
        step = self.step
        for bx in range(int((x - radius) // step), int((x + radius) // step) + 1):
            for by in range(int((y - radius) // step), int((y + radius) // step) + 1):
                for number_ in self.cells.get((bx, by), ()):
                    found[number_] = self.items[number_][1]
        return found

    def find(self, x, y):
        found = {}
        for number_ in self.cells.get((x // self.step, y // self.step), ()):
            rect, item = self.items[number_]
            if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]:
                found[number_] = item
        return found


def net_geometry(net, layout, tech, macros, path):
    if net not in layout["nets"]:
        fail(f"{path}: no special net {net}")
    words = layout["nets"][net]
    units = tech["units"]
    step = 5 * units
    metal = collections.defaultdict(lambda: Grid(step))
    via_places = collections.defaultdict(lambda: Grid(step))
    vias = []

    def add_metal(layer, rect, kind):
        if layer not in tech["layers"]:
            fail(f"{path}: net {net} has a shape on {layer}, which the technology LEF lacks")
        if tech["layers"][layer]["type"] != "ROUTING":
            return
        metal[layer].add(rect, kind)

    def add_via(name, x, y, orient, where):
        via = lef_via(name, tech)
        if via is None:
            fail(f"{where}: via {name} is defined neither in the DEF nor in the technology LEF")
        if orient not in ORIENTATIONS:
            fail(f"{where}: via {name} has orientation {orient}")
        box = transform(via["cut_box"], orient, x, y)
        placed = {
            "via": via, "number": len(vias),
            "center": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2),
            "bottom": [transform(rect, orient, x, y) for rect in via["shapes"][via["bottom"]]],
            "top": [transform(rect, orient, x, y) for rect in via["shapes"][via["top"]]],
        }
        vias.append(placed)
        rects = placed["bottom"] + placed["top"]
        outline = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        via_places[(via["bottom"], via["top"])].add(outline, placed)
        for rect in placed["bottom"]:
            add_metal(via["bottom"], rect, "via")
        for rect in placed["top"]:
            add_metal(via["top"], rect, "via")

    # Connections: every pin of that name, and named instance pins
    index = 2
    any_pin = set()
    named_pins = collections.defaultdict(set)
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        group = words[index + 1:end]
        if group[0] == "*":
            any_pin.add(group[1])
        elif group[0] != "PIN":
            named_pins[group[0]].add(group[1])
        index = end + 1

    # Wiring
    layer = width = last = None
    while index < len(words):
        word = words[index]
        if word == "+":
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    index += 1
                layer, width, last = words[index], int(words[index + 1]), None
                index += 2
            elif key in ("SHAPE", "STYLE", "MASK"):
                index += 1
            elif key == "RECT":
                numbers = [int(v) for v in words[index + 1:index + 9] if re.fullmatch(r"-?\d+", v)][:4]
                add_metal(words[index], normal(*numbers), "grid wire")
                index = words.index(")", words.index(")", index) + 1) + 1
            elif key in ("POLYGON", "VIA"):
                fail(f"{path}: net {net} has a '+ {key}' shape, which this check does not read")
            else:
                while index < len(words) and words[index] != "+":
                    index += 1
        elif word == "NEW":
            layer, width, last = words[index + 1], int(words[index + 2]), None
            index += 3
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and width:
                half = width / 2
                if x == last[0]:
                    add_metal(layer, (x - half, min(y, last[1]), x + half, max(y, last[1])), "grid wire")
                elif y == last[1]:
                    add_metal(layer, (min(x, last[0]), y - half, max(x, last[0]), y + half), "grid wire")
                else:
                    fail(f"{path}: net {net} has a diagonal wire on {layer}")
            last = (x, y)
            index = end + 1
        elif word == "MASK":
            index += 2
        else:
            orient = "N"
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                orient = words[index]
                index += 1
            count_x = count_y = 1
            step_x = step_y = 0
            if index < len(words) and words[index] == "DO":
                count_x, count_y = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = int(words[index + 5]), int(words[index + 6])
                index += 7
            if last is None:
                fail(f"{path}: net {net} places via {word} before any point")
            for column in range(count_x):
                for row in range(count_y):
                    add_via(word, last[0] + column * step_x, last[1] + row * step_y, orient, f"{path}: net {net}")

    # Supply pins of the cells and banks
    pattern = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    missing = collections.Counter()
    for component in def_statements(layout["components"]):
        name, master = component[1], component[2]
        macro = macros.get(master)
        if macro is None:
            missing[master] += 1
            continue
        pins = [pin for pin in macro["pins"] if pin in any_pin or pin in named_pins.get(name, ())]
        if not pins:
            continue
        match = pattern.search(" ".join(component))
        if not match:
            continue
        x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
        if macro["size"] is None:
            fail(f"{macro['path']}: macro {master} has no SIZE")
        size = (round(macro["size"][0] * units), round(macro["size"][1] * units))
        outline = transform((0, 0, size[0], size[1]), orient, 0, 0)
        dx, dy = x - outline[0], y - outline[1]
        origin = (macro["origin"][0] * units, macro["origin"][1] * units)
        for pin in pins:
            for kind, shape_layer, values in macro["pins"][pin]:
                if kind == "polygon":
                    fail(f"{macro['path']}: pin {pin} of {master} has a polygon, which this check does not read")
                if kind == "via":
                    fail(f"{macro['path']}: pin {pin} of {master} has a via, which this check does not read")
                rect = normal(*(round(v * units) for v in values))
                rect = (rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0], rect[3] + origin[1])
                add_metal(shape_layer, transform(rect, orient, dx, dy), "cell pin")
    if missing:
        names = ", ".join(sorted(missing))
        fail(f"no LEF given for the masters {names}")

    # Pins of the level itself
    for pin_words in def_statements(layout["pins"]):
        text = " ".join(pin_words)
        if not re.search(rf"\+\s+NET\s+{re.escape(net)}(\s|$)", text):
            continue
        for port in re.split(r"\+\s+PORT\b", text):
            place = pattern.search(port)
            shapes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\+?\s*(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                                r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if "POLYGON" in port.split():
                fail(f"{path}: pin {pin_words[1]} has a polygon, which this check does not read")
            if shapes and not place:
                fail(f"{path}: pin {pin_words[1]} has shapes but no placement")
            for shape in shapes:
                rect = normal(*(int(v) for v in shape[1:]))
                add_metal(shape[0], transform(rect, place.group(3), int(place.group(1)), int(place.group(2))), "level pin")

    return metal, via_places, vias


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# A shape's width across a segment's run, or its narrower side under a
# diagonal or zero-length segment.
def across(rect, dx, dy):
    if dx == 0 and dy != 0:
        return rect[2] - rect[0]
    if dy == 0 and dx != 0:
        return rect[3] - rect[1]
    return min(rect[2] - rect[0], rect[3] - rect[1])


def distance(rect, x, y):
    dx = max(rect[0] - x, 0, x - rect[2])
    dy = max(rect[1] - y, 0, y - rect[3])
    return (dx * dx + dy * dy) ** 0.5


# LIMITS
# Metal limits in mA per um of width. A cut layer's limit per cut is the
# lower of its two readings for the via's cut size.
def metal_limit(tech, name):
    layer = tech["layers"][name]
    if layer["limit"] is None:
        fail(f"layer {name} has {layer['limit_note'] or 'no DCCURRENTDENSITY AVERAGE'} in the technology LEF")
    return layer["limit"]


def cut_limit(tech, name, cut_area):
    value = metal_limit(tech, name)
    return value * cut_area


# CURRENTS
def check_net(net, csv_path, layout, tech, macros, def_path):
    metal, via_places, vias = net_geometry(net, layout, tech, macros, def_path)
    units = tech["units"]
    order = {name: position for position, name in enumerate(tech["order"])}
    layers = {}
    via_current = collections.defaultdict(float)
    via_segments = collections.Counter()
    errors = []
    search = SEARCH_RADIUS * units

    def layer_entry(name, kind):
        if name not in layers:
            layers[name] = {"kind": kind, "segments": 0, "zero_unmatched": 0, "joined": 0,
                            "worst": None, "over": 0, "vias": 0, "unmodelled": 0, "cut_areas": set(),
                            "offset": 0.0, "grid_worst": None}
        return layers[name]

    def coordinate(word, line_number):
        try:
            return round(float(word) * units)
        except ValueError:
            errors.append(f"{csv_path}:{line_number}: '{word}' is not a coordinate")
            return None

    try:
        handle = open(csv_path)
    except OSError as error:
        fail(f"cannot read {csv_path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\r\n")
        if header != HEADER:
            fail(f"{csv_path}: unexpected header '{header}'")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\r\n").split(",")
            if len(fields) != 7:
                errors.append(f"{csv_path}:{line_number}: {len(fields)} fields instead of 7")
                continue
            layer0, layer1 = fields[0], fields[3]
            points = [coordinate(word, line_number) for word in (fields[1], fields[2], fields[4], fields[5])]
            try:
                current = abs(float(fields[6]))
            except ValueError:
                errors.append(f"{csv_path}:{line_number}: '{fields[6]}' is not a current")
                continue
            if None in points:
                continue
            x0, y0, x1, y1 = points
            if layer0 not in order or layer1 not in order:
                unknown = layer0 if layer0 not in order else layer1
                errors.append(f"{csv_path}:{line_number}: layer {unknown} is not in the technology LEF")
                continue
            if order[layer0] > order[layer1]:
                layer0, layer1, x0, y0, x1, y1 = layer1, layer0, x1, y1, x0, y0

            # Metal segment
            if layer0 == layer1:
                if tech["layers"][layer0]["type"] != "ROUTING":
                    errors.append(f"{csv_path}:{line_number}: segment on {layer0}, which is not a metal")
                    continue
                entry = layer_entry(layer0, "metal")
                entry["segments"] += 1
                at0 = metal[layer0].find(x0, y0)
                at1 = metal[layer0].find(x1, y1)
                both = at0.keys() & at1.keys()
                grid = metal[layer0]

                # A cell's pin counts only where no grid shape holds the
                # segment, since a pin finger beside a rail widens it for
                # a fraction of a um.
                def widest(numbers):
                    pool = [number_ for number_ in numbers if grid.items[number_][1] != "cell pin"] or numbers
                    return max((across(grid.items[number_][0], x1 - x0, y1 - y0), RANK[grid.items[number_][1]],
                                grid.items[number_][1]) for number_ in pool)

                if both:
                    width, _, kind = widest(both)
                elif at0 and at1:
                    width, _, kind = min(widest(at0), widest(at1))
                    entry["joined"] += 1
                elif current == 0:
                    entry["zero_unmatched"] += 1
                    continue
                else:
                    errors.append(f"{csv_path}:{line_number}: {layer0} segment ({x0 / units:.4f}, {y0 / units:.4f}) "
                                  f"to ({x1 / units:.4f}, {y1 / units:.4f}) lies on no shape of {net}")
                    continue
                if width <= 0:
                    errors.append(f"{csv_path}:{line_number}: {layer0} segment lies on a shape without width")
                    continue
                limit = metal_limit(tech, layer0)
                density = current * 1000 / (width / units)
                ratio = density / limit
                if ratio > 1:
                    entry["over"] += 1
                found = {"density": density, "limit": limit, "ratio": ratio,
                         "at": ((x0 + x1) / (2 * units), (y0 + y1) / (2 * units)),
                         "detail": f"width {width / units:.3f} um of a {kind}, {current * 1000:.4g} mA"}
                if entry["worst"] is None or ratio > entry["worst"]["ratio"]:
                    entry["worst"] = found
                if kind != "cell pin" and (entry["grid_worst"] is None or ratio > entry["grid_worst"]["ratio"]):
                    entry["grid_worst"] = found
                continue

            # Via between two metals
            between = tech["order"][order[layer0] + 1:order[layer1]]
            cuts = [name for name in between if tech["layers"][name]["type"] == "CUT"]
            if len(cuts) != 1 or any(tech["layers"][name]["type"] == "ROUTING" for name in between):
                errors.append(f"{csv_path}:{line_number}: {layer0} to {layer1} is not one cut layer apart")
                continue
            entry = layer_entry(cuts[0], "cut")
            entry["segments"] += 1
            # The IR run may move a via's nodes to nearby nodes of the same
            # shapes, so a segment belongs to the via of its layer pair that
            # touches both shapes holding its nodes, the nearest first.
            shapes0 = [metal[layer0].items[number_][0] for number_ in metal[layer0].find(x0, y0)]
            shapes1 = [metal[layer1].items[number_][0] for number_ in metal[layer1].find(x1, y1)]
            places = via_places.get((layer0, layer1))
            candidates = {}
            if places and shapes0 and shapes1:
                candidates = places.near(x0, y0, search)
                candidates.update(places.near(x1, y1, search))
            matched = [placed for placed in candidates.values()
                       if any(overlap(rect, shape) for rect in placed["bottom"] for shape in shapes0)
                       and any(overlap(rect, shape) for rect in placed["top"] for shape in shapes1)]
            if not matched:
                if current == 0:
                    entry["zero_unmatched"] += 1
                    continue
                errors.append(f"{csv_path}:{line_number}: {layer0}-{layer1} via ({x0 / units:.4f}, {y0 / units:.4f}) "
                              f"to ({x1 / units:.4f}, {y1 / units:.4f}) meets no via of {net} within "
                              f"{search / units:g} um on the shapes of its nodes")
                continue

            def offset(placed):
                return (min(distance(rect, x0, y0) for rect in placed["bottom"])
                        + min(distance(rect, x1, y1) for rect in placed["top"]))

            chosen = min(matched, key=lambda placed: (offset(placed), distance(
                (*placed["center"], *placed["center"]), (x0 + x1) / 2, (y0 + y1) / 2)))
            entry["offset"] = max(entry["offset"], offset(chosen) / units)
            via_current[chosen["number"]] += current
            via_segments[chosen["number"]] += 1

    if errors:
        shown = "\n".join(errors[:10])
        more = f"\n... and {len(errors) - 10} more" if len(errors) > 10 else ""
        fail(f"{counted(len(errors), 'line')} of {csv_path} could not be checked:\n{shown}{more}")

    # Each via takes the sum of its segments' currents, shared evenly over
    # its cuts.
    for placed in vias:
        via = placed["via"]
        entry = layer_entry(via["cut"], "cut")
        if placed["number"] not in via_segments:
            entry["unmodelled"] += 1
            continue
        entry["vias"] += 1
        entry["cut_areas"].add(round(via["cut_area"], 6))
        current = via_current[placed["number"]]
        per_cut = current * 1000 / via["cuts"]
        limit = cut_limit(tech, via["cut"], via["cut_area"])
        ratio = per_cut / limit
        if ratio > 1:
            entry["over"] += 1
        if entry["worst"] is None or ratio > entry["worst"]["ratio"]:
            entry["worst"] = {"density": per_cut, "limit": limit, "ratio": ratio,
                              "at": (placed["center"][0] / units, placed["center"][1] / units),
                              "detail": f"{via['name']}, {counted(via['cuts'], 'cut')}, "
                                        f"{counted(via_segments[placed['number']], 'segment')}, {current * 1000:.4g} mA"}
    return layers


# REPORT
def cut_readings(tech, results):
    areas = collections.defaultdict(set)
    for layers in results.values():
        for name, entry in layers.items():
            areas[name].update(entry["cut_areas"])
    return [(name, area, tech["layers"][name]["limit"])
            for name in sorted(areas, key=tech["order"].index) for area in sorted(areas[name])]


def report_lines(design, args, tech, results, over):
    lines = [f"Power grid current density of {design}", "",
             f"layout: {args.def_path}", f"technology: {args.tech}"]
    lines += [f"currents: {pair}" for pair in args.currents]
    lines += [""] + UNIT_NOTE + [""]
    for name, area, value in cut_readings(tech, results):
        lines.append(f"{name}: {value:g} mA/um2 x {area:.4f} um2 = {value * area:.4g} mA per cut")
    lines += ["",
              "A metal segment takes the width, across its run, of the widest shape that holds both its nodes,",
              "or else the narrower of the widest shapes at its two ends. A diagonal segment takes a shape's",
              "narrower side. Each via takes the sum of the currents of the segments that the run gives it,",
              "shared evenly over its cuts. The technology LEF's values apply as they stand, with no derating.",
              ""]

    for net, layers in results.items():
        lines.append(f"{'net':<5} {'layer':<10} {'segments':>8} {'vias':>6} {'worst':>9} {'limit':>7} {'ratio':>6} "
                     f"{'margin':>7}  {'x, y (um)':<24} detail")
        for name in sorted(layers, key=tech["order"].index):
            entry = layers[name]
            worst = entry["worst"]
            vias = entry["vias"] if entry["kind"] == "cut" else ""
            if worst is None:
                lines.append(f"{net:<5} {name:<10} {entry['segments']:>8} {vias:>6} {'none':>9}")
                continue
            unit = "mA/um" if entry["kind"] == "metal" else "mA per cut"
            place = f"({worst['at'][0]:.4f}, {worst['at'][1]:.4f})"
            lines.append(f"{net:<5} {name:<10} {entry['segments']:>8} {vias:>6} {worst['density']:>9.4g} "
                         f"{worst['limit']:>7.4g} {worst['ratio']:>6.3f} {(1 - worst['ratio']) * 100:>6.1f}%  "
                         f"{place:<24} {unit}, {worst['detail']}")
        lines.append("")
        for name in sorted(layers, key=tech["order"].index):
            entry = layers[name]
            if entry["zero_unmatched"]:
                lines.append(f"{net} {name}: {counted(entry['zero_unmatched'], 'segment')} on no shape, "
                             f"without current")
            if entry["joined"]:
                lines.append(f"{net} {name}: {counted(entry['joined'], 'segment')} joining two shapes, "
                             f"measured at the narrower")
            grid_worst = entry["grid_worst"]
            if grid_worst and entry["worst"] is not grid_worst:
                lines.append(f"{net} {name}: the worst lies in a supply pin of a cell, bank or pad. On the grid's own "
                             f"shapes the worst is {grid_worst['density']:.4g} mA/um, ratio {grid_worst['ratio']:.3f}, "
                             f"at ({grid_worst['at'][0]:.4f}, {grid_worst['at'][1]:.4f})")
            if entry["offset"]:
                lines.append(f"{net} {name}: the nodes of a via segment lie up to {entry['offset']:.3f} um "
                             f"off its via's metal")
            if entry["unmodelled"]:
                lines.append(f"{net} {name}: {counted(entry['unmodelled'], 'via')} of the layout without a segment "
                             f"in the run")
        lines.append("")
    return lines + over


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that the IR run analysed")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF")
    parser.add_argument("--report", required=True)
    parser.add_argument("currents", nargs="+", metavar="NET=FILE", help="current file of the IR run for a net")
    args = parser.parse_args()
    started = time.time()

    tech = {"units": None, "layers": {}, "order": [], "vias": {}, "lef_vias": {}}
    macros = {}
    read_lef(args.tech, tech, macros)
    if not tech["units"]:
        fail(f"{args.tech}: no DATABASE MICRONS")
    for path in args.lef:
        read_lef(path, tech, macros)
    layout = read_def(args.def_path, tech)

    results = {}
    for pair in args.currents:
        net, _, csv_path = pair.partition("=")
        if not net or not csv_path:
            fail(f"'{pair}' is not NET=FILE")
        results[net] = check_net(net, csv_path, layout, tech, macros, args.def_path)

    over = []
    worst = None
    for net, layers in results.items():
        for name in sorted(layers, key=tech["order"].index):
            entry = layers[name]
            if entry["worst"] is None:
                continue
            place = f"({entry['worst']['at'][0]:.4f}, {entry['worst']['at'][1]:.4f})"
            if worst is None or entry["worst"]["ratio"] > worst[0]:
                worst = (entry["worst"]["ratio"], net, name, place)
            if entry["over"]:
                unit = "mA/um" if entry["kind"] == "metal" else "mA per cut"
                over.append(f"over {net} {name} at {place}: {entry['worst']['density']:.4g} {unit} against "
                            f"{entry['worst']['limit']:.4g}, ratio {entry['worst']['ratio']:.3f}, "
                            f"{counted(entry['over'], 'segment' if entry['kind'] == 'metal' else 'via')} over")
    if worst is None:
        fail("no segment carries current")

    verdict = "FAIL" if over else "PASS"
    summary = (f"current density {layout['design']}: {verdict}, worst {worst[1]} {worst[2]} at {worst[3]}, "
               f"{worst[0]:.3f} of its limit, {time.time() - started:.0f} s")
    lines = report_lines(layout["design"], args, tech, results, over) + [summary]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    readings = cut_readings(tech, results)
    chosen = [f"{name} {value * area:.4g}" for name, area, value in readings]
    print(f"cut limits in mA per um2 of cut area, in mA per cut: {', '.join(chosen)}")
    for line in over + [summary]:
        print(line)
    return 1 if over else 0


# Exit 1 when a segment is over its limit, 2 when the check cannot run.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"current density: cannot check: {error}")
        sys.exit(2)
