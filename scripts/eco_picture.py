import argparse
import re

import klayout.db as db
import klayout.lay as lay


# LEF SIZES
def cell_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# DEF PLACEMENT
def components(path):
    units = 1000.0
    die = None
    placed = {}
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    placed[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return die, placed


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="release 1.1's routed DEF")
parser.add_argument("--eco", required=True, help="the ECO's routed DEF")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--fill", default="sg13g2_fill_", help="start of the fill cells' names")
parser.add_argument("--out", required=True)
parser.add_argument("--changes", help="a spare cell ECO's change list: its used spares are marked, not added cells")
parser.add_argument("--spares", help="start of the spare cells' names, drawn in blue")
args = parser.parse_args()

sizes = cell_sizes(args.lef)
die, start = components(args.start)
_, eco = components(args.eco)
if args.changes:
    with open(args.changes) as changes:
        added = [line.split()[1] for line in changes if line.startswith("spare ")]
    missing = [name for name in added if name not in eco]
    if missing:
        raise SystemExit(f"used spares not placed in the ECO's DEF: {missing}")
else:
    added = [name for name, cell in eco.items() if name not in start and not cell[0].startswith(args.fill)]
if not eco or not added:
    raise SystemExit("no placement or no added cell read")

# LAYOUT
# Macros and cells in grey, each added cell as a red square of 12 um, so
# that it shows at the picture's scale.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "macro", "cell", "spare", "added"], 1)}
top.shapes(layers["die"]).insert(db.DBox(die[0], die[1], die[2], die[3]))
for name, (master, x, y, orient) in eco.items():
    if master.startswith(args.fill) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = "macro" if width > 30 and height > 30 else "cell"
    top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
if args.spares:
    for name, (master, x, y, orient) in eco.items():
        if name.startswith(args.spares) and name not in added:
            top.shapes(layers["spare"]).insert(db.DBox(x - 3, y - 3, x + 3, y + 3))
for name in added:
    master, x, y, orient = eco[name]
    top.shapes(layers["added"]).insert(db.DBox(x - 6, y - 6, x + 6, y + 6))

# PICTURE
view = lay.LayoutView()
index = view.show_layout(layout, False)
colours = {"die": 0x404040, "macro": 0x9a9a9a, "cell": 0xc8c8c8, "spare": 0x2050d0, "added": 0xe00000}
for kind, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = {"die": 1, "macro": 0, "cell": 2, "spare": 0, "added": 0}[kind]
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(args.out, 900, 900)
print(f"{len(added)} {'used spare' if args.changes else 'added'} cells drawn on {len(eco)} placed instances")
