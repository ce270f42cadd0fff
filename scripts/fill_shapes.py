import argparse
import os
import re
import sys

import klayout.db as db

# LAYERS
# GDS layer numbers of the routing metals, and the fill datatype that
# scripts/chip_fill.py draws on.
METALS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
FILLER = 22

# DEF orientations as KLayout transformations
ORIENTATIONS = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}


def fail(message):
    sys.exit(f"fill_shapes: {message}")


def read_def_header(path):
    """Design name, units and die area of a DEF, from its header alone."""
    design = units = die = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    fail(f"{path}: die area is not a rectangle")
                die = db.Box(*numbers)
            elif words[0] in ("COMPONENTS", "ROW", "TRACKS"):
                break
    if design is None or units is None or die is None:
        fail(f"{path}: no DESIGN, UNITS or DIEAREA in its header")
    return design, units, die


def read_placements(path, master):
    """Name, location and orientation of every component of the given master."""
    placements = []
    pattern = re.compile(rf"^\s*-\s+(\S+)\s+{re.escape(master)}\s.*\+\s+(?:FIXED|PLACED)\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, x, y, orientation = match.groups()
                    placements.append((name, int(x), int(y), orientation))
    return placements


def wire_points(path, sample):
    """Midpoints of a spread sample of the routed signal wires, by layer."""
    pattern = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
                         r"\s+\(\s*(\S+)\s+(\S+?)(?:\s+-?\d+)?\s*\)")
    segments = []
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                match = pattern.search(line)
                if match and match.group(1) in METALS:
                    layer, x, y, x_end, y_end = match.groups()
                    x, y = int(x), int(y)
                    x_end = x if x_end == "*" else int(x_end)
                    y_end = y if y_end == "*" else int(y_end)
                    segments.append((layer, (x + x_end) // 2, (y + y_end) // 2))
    step = max(1, len(segments) // sample)
    return segments[::step]


def check_wires(layout, cell, def_path, scale, sample=2000):
    """Fail unless the sampled wires of the DEF lie on the cell's own metal."""
    points = wire_points(def_path, sample)
    if not points:
        fail(f"{def_path} has no routed wires")
    missing = 0
    for layer in sorted({point[0] for point in points}):
        index = layout.find_layer(METALS[layer], 0)
        metal = db.Region(cell.shapes(index)) if index is not None else db.Region()
        dots = db.Region()
        for name, x, y in points:
            if name == layer:
                dots.insert(db.Box(x // scale, y // scale, x // scale + 1, y // scale + 1))
        missing += dots.not_inside(metal).count()
    if missing:
        fail(f"{missing} of {len(points)} sampled wires of {def_path} are not drawn in {cell.name}, "
             "so the GDS and its fill come from another route")
    print(f"{cell.name}: {len(points)} sampled wires of {def_path} found in the GDS")


def placement_trans(box, x, y, orientation):
    """Partition to top coordinates. DEF places the rotated box's lower left corner."""
    if orientation not in ORIENTATIONS:
        fail(f"unknown orientation {orientation}")
    rotation = ORIENTATIONS[orientation]
    corner = rotation * box
    return db.Trans(db.Vector(x - corner.left, y - corner.bottom)) * rotation


def rectangles(region):
    """Every shape of a region as rectangles."""
    for polygon in region.each():
        if polygon.is_box():
            yield polygon.bbox()
        else:
            for part in polygon.decompose_trapezoids():
                yield part.bbox()


def write_shapes(path, shapes, scale):
    """One line a rectangle: layer and corners in DEF units."""
    with open(path + ".part", "w") as out:
        for name, region in shapes.items():
            for box in rectangles(region):
                corners = [round(value * scale) for value in (box.left, box.bottom, box.right, box.top)]
                out.write(f"{name} {corners[0]} {corners[1]} {corners[2]} {corners[3]}\n")
    os.replace(path + ".part", path)


def summary(label, shapes, dbu):
    areas = " ".join(f"{name} {region.area() * dbu * dbu / 1e6:.4f}" for name, region in shapes.items())
    count = sum(region.count() for region in shapes.values())
    print(f"{label}: {count} shapes, mm2 by layer: {areas}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top_def")
    parser.add_argument("partition_def")
    parser.add_argument("out_dir")
    parser.add_argument("--halo", type=float, default=2.0)
    args = parser.parse_args()

    # INPUTS
    for path in (args.gds, args.top_def, args.partition_def):
        if not os.path.isfile(path):
            fail(f"no file at {path}")
    top_name, top_units, _ = read_def_header(args.top_def)
    partition_name, partition_units, partition_box = read_def_header(args.partition_def)
    if partition_units != top_units:
        fail(f"the two DEFs have {top_units} and {partition_units} units a micron")

    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1 or layout.top_cell().name != top_name:
        fail(f"{args.gds} must have the one top cell {top_name}")
    top = layout.top_cell()
    dbu = layout.dbu
    scale = dbu * top_units
    if abs(scale - round(scale)) > 1e-9:
        fail(f"GDS unit {dbu} um and DEF unit 1/{top_units} um do not divide")
    scale = round(scale)

    # ROUTES
    # Fill from an earlier route would cross the wires of this one, so both
    # levels' routes must be the ones drawn in the GDS.
    partition_cell = layout.cell(partition_name)
    if partition_cell is None:
        fail(f"{args.gds} has no cell {partition_name}")
    check_wires(layout, top, args.top_def, scale)
    check_wires(layout, partition_cell, args.partition_def, scale)

    # FILL
    fill_cell = layout.cell(f"{top_name}_fill")
    if fill_cell is None:
        fail(f"{args.gds} has no cell {top_name}_fill")
    fill = {}
    elsewhere = 0
    for name, number in METALS.items():
        index = layout.find_layer(number, FILLER)
        if index is None:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index)
        shapes.unselect_all_cells()
        shapes.select_cells([fill_cell.cell_index()])
        region = db.Region(shapes)
        if not region.is_empty():
            fill[name] = region
        elsewhere += db.Region(top.begin_shapes_rec(index)).count() - region.count()
    if not fill:
        fail(f"{top_name}_fill holds no metal fill")
    summary(f"{top_name}_fill", fill, dbu)
    if elsewhere:
        print(f"{elsewhere} shapes on the fill datatype outside {top_name}_fill are left out")

    # PARTITIONS
    # Each placement in the DEF must match an instance of the partition's
    # cell in the GDS, or the GDS is of another floorplan.
    placements = read_placements(args.top_def, partition_name)
    if not placements:
        fail(f"{args.top_def} places no {partition_name}")
    streamed = [inst.trans for inst in top.each_inst() if inst.cell_index == partition_cell.cell_index()]
    partition_gds_box = db.Box(*(round(value / scale) for value in
                                 (partition_box.left, partition_box.bottom, partition_box.right, partition_box.top)))
    halo = round(args.halo / dbu)

    os.makedirs(args.out_dir, exist_ok=True)
    outlines = db.Region()
    for name, x, y, orientation in placements:
        trans = placement_trans(partition_gds_box, round(x / scale), round(y / scale), orientation)
        if trans not in streamed:
            fail(f"{name} at ({x} {y}) {orientation} matches no {partition_name} in {args.gds}")
        outline = db.Region(partition_gds_box.transformed(trans))
        outlines += outline

        # Fill over the partition and a halo around it, in its own coordinates.
        inside = {layer: (region & outline.sized(halo)).transformed(trans.inverted())
                  for layer, region in fill.items()}
        summary(f"{name} {orientation}", inside, dbu)
        write_shapes(os.path.join(args.out_dir, f"{partition_name}_{name}.txt"), inside, scale)

    # TOP
    # The top's own area, with the same halo reaching into the outlines.
    outside = {layer: region - outlines.sized(-halo) for layer, region in fill.items()}
    summary(top_name, outside, dbu)
    write_shapes(os.path.join(args.out_dir, f"{top_name}.txt"), outside, scale)


if __name__ == "__main__":
    main()
