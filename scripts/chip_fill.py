import argparse
import multiprocessing
import os
import re
import sys
import tempfile
import time

import klayout.db as db

# LAYERS
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
NSD_BLOCK = (7, 21)
PSD = (14, 0)
TRANS = (26, 0)
SALBLOCK = (28, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
EDGESEAL = (39, 0)
EDGESEAL_BOUNDARY = (39, 4)
PWELL_BLOCK = (46, 21)
NO_METAL_FILL = (160, 0)
DIE_BOUNDARY = (189, 4)
PIN, FILLER, NOFILL, SLIT = 2, 22, 23, 24

# CELLS
# Library cells end the walk down the hierarchy. The I/O pad cells, bond
# pads and SRAMs are hard macros and get no fill of any kind. The pad ring's
# filler and corner cells are not, so that Metal2, which they lack, can be
# filled over them.
LIBRARY_CELL = re.compile(r"^(sg13g2_|RM_IHPSG13_|bondpad_)")
HARD_MACRO = re.compile(r"^(RM_IHPSG13_|bondpad_|sg13g2_IOPad)")
BOND_PAD = re.compile(r"^bondpad_")

# MARGINS (um)
SEAL_MARGIN = 5.0       # Seal.b asks 4.9 from the ring for Activ
MACRO_MARGIN = 1.0
BOND_PAD_MARGIN = 12.0  # Pad.d1R asks 11.2 from a pad opening to Activ
PASS_MARGIN = 0.5       # between the squares of two passes
TRANS_MARGIN = 1.0      # MFil.d

# ACTIV AND GATPOLY PATTERN
# Two GatPoly strips cross each Activ square and end 0.2 um past it (GFil.j
# asks 0.18). Squares stand 1.2 um apart and strips 0.8 um (GFil.c).
FEOL_PITCH = 5.4
FEOL_SIZE = 4.6
FEOL_SHAPES = [
    (ACTIV[0], (0.2, 0.2, 4.4, 4.4)),
    (GATPOLY[0], (0.0, 0.3, 4.6, 1.9)),
    (GATPOLY[0], (0.0, 2.7, 4.6, 4.3)),
]

# FEOL SPACING (um)
# Both layers share one footprint, so the larger of the AFil and GFil
# spacings applies to both.
FEOL_SPACE = {
    ACTIV: 1.1, GATPOLY: 1.1, CONT: 1.1, PSD: 1.1, NSD_BLOCK: 1.1, SALBLOCK: 1.1,
    NWELL: 1.1, NBULAY: 1.1, TRANS: 1.1, PWELL_BLOCK: 1.5,
    (ACTIV[0], NOFILL): 0.0, (GATPOLY[0], NOFILL): 0.0,
}

# METAL PATTERNS
# Squares of one pass step on one raster from the die origin, so no two come
# closer than the pattern's gap (MFil.b asks 0.42). Each later pass fills
# what the earlier ones left, four times on rasters shifted by half a pitch
# to reach into the gaps between wires.
LARGE = ("large", 5.0, 4.0)  # name, pitch, side
DENSE = ("dense", 5.0, 4.5)
MEDIUM = ("medium", 2.5, 2.0)
SMALL = ("small", 1.44, 1.0)

# METAL FILL
# Fill keeps 0.6 um from the drawn metal, a track more than MFil.c asks, to
# limit the coupling to wires that the extracted timing does not see.
# Metal2 carries the least metal and keeps the kit's 0.42 um to reach its
# density inside the partitions. Metal5 has no medium squares, to stay
# below its maximum.
METAL_FILL = {
    "Metal1": (8, 0.6, [LARGE, SMALL]),
    "Metal2": (10, 0.42, [DENSE, MEDIUM, SMALL]),
    "Metal3": (30, 0.6, [LARGE, MEDIUM, SMALL]),
    "Metal4": (50, 0.6, [LARGE, MEDIUM, SMALL]),
    "Metal5": (67, 0.6, [LARGE, SMALL]),
}

# The workers inherit the read layout from the main process.
CHIP = {}


def log(message):
    print(message, flush=True)


def um(value):
    return int(round(value / CHIP["layout"].dbu))


# HIERARCHY
def walk(cell, trans, placements):
    """Placements of every library cell under a design cell, in top coordinates."""
    for inst in cell.each_inst():
        child = inst.cell
        if child.name.startswith("VIA_"):
            continue
        for placement in each_trans(inst):
            full = trans * placement
            if LIBRARY_CELL.match(child.name):
                placements.setdefault(child.cell_index(), []).append(full)
            else:
                walk(child, full, placements)


def each_trans(inst):
    array = inst.cell_inst
    if not array.is_regular_array():
        yield array.cplx_trans
        return
    for i in range(array.na):
        for j in range(array.nb):
            yield db.ICplxTrans(array.a * i + array.b * j) * array.cplx_trans


def library_boxes(layers, pattern=None):
    """Each placed library cell's extent on the given layers."""
    layout = CHIP["layout"]
    indices = [layout.find_layer(*layer) for layer in layers]
    indices = [index for index in indices if index is not None]
    boxes = db.Region()
    for cell_index, transforms in CHIP["placements"].items():
        cell = layout.cell(cell_index)
        if pattern and not pattern.match(cell.name):
            continue
        box = db.Box()
        for index in indices:
            box += cell.bbox(index)
        if box.empty():
            continue
        for trans in transforms:
            boxes.insert(box.transformed(trans))
    return boxes.merged()


def design_shapes(layer):
    """Shapes drawn in the design cells and their vias, not in library cells."""
    layout = CHIP["layout"]
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, CHIP["top"], index)
    shapes.unselect_cells(list(CHIP["placements"]))
    return db.Region(shapes)


# FILL
def place(container, region, pattern, pitch, size, shift=(0.0, 0.0)):
    """Fill the region on a raster, return the count and what is left."""
    before = sum(inst.cell_inst.size() for inst in container.each_inst())
    partly, untouched = db.Region(), db.Region()
    container.fill_region(region, pattern.cell_index(), db.Box(0, 0, um(size), um(size)),
                          db.Vector(um(pitch), 0), db.Vector(0, um(pitch)),
                          db.Point(um(shift[0]), um(shift[1])), partly,
                          db.Vector(um(PASS_MARGIN), um(PASS_MARGIN)), untouched)
    count = sum(inst.cell_inst.size() for inst in container.each_inst()) - before
    return count, partly + untouched


def pattern_cell(container, name, shapes):
    layout = container.layout()
    cell = layout.create_cell(name)
    for layer, (left, bottom, right, top) in shapes:
        cell.shapes(layout.layer(layer, FILLER)).insert(db.DBox(left, bottom, right, top))
    return cell


def fill_feol(container):
    # No FEOL fill goes inside a placed cell, so rows, pads and macros keep
    # their own Activ and GatPoly. A cell counts with the box of all its FEOL
    # layers, which spares reading its shapes.
    blocked = library_boxes(FEOL_SPACE).sized(um(max(FEOL_SPACE.values())))
    for layer, space in FEOL_SPACE.items():
        blocked += design_shapes(layer).sized(um(space))
    pattern = pattern_cell(container, "FILL_ACTIV_GATPOLY", FEOL_SHAPES)
    count = place(container, CHIP["allowed"] - blocked, pattern, FEOL_PITCH, FEOL_SIZE)[0]
    areas = {"Activ": 0.0, "GatPoly": 0.0}
    for layer, (left, bottom, right, top) in FEOL_SHAPES:
        name = "Activ" if layer == ACTIV[0] else "GatPoly"
        areas[name] += count * (right - left) * (top - bottom)
    return areas, f"{count} cells"


def fill_metal(container, name):
    # Library cells count with their extent on the layer.
    number, space, passes = METAL_FILL[name]
    margins = {(number, 0): space, (number, PIN): space, TRANS: TRANS_MARGIN,
               (number, NOFILL): 0.0, (number, SLIT): 0.0, NO_METAL_FILL: 0.0}
    blocked = db.Region()
    for layer, margin in margins.items():
        blocked += (library_boxes([layer]) + design_shapes(layer)).sized(um(margin))
    free = CHIP["allowed"] - blocked
    area = 0.0
    counts = []
    for later, (kind, pitch, side) in enumerate(passes):
        pattern = pattern_cell(container, f"FILL_{name.upper()}_{kind.upper()}",
                               [(number, (0.0, 0.0, side, side))])
        shifts = [(0.0, 0.0)]
        if later:
            shifts += [(pitch / 2, 0.0), (0.0, pitch / 2), (pitch / 2, pitch / 2)]
        count = 0
        for shift in shifts:
            placed, free = place(container, free, pattern, pitch, side, shift)
            count += placed
        area += count * side * side
        counts.append(str(count))
    return {name: area}, " + ".join(counts) + " squares"


def fill_job(name):
    """Fill one layer group into a GDS file of its own."""
    tick = time.time()
    fill_layout = db.Layout()
    fill_layout.dbu = CHIP["layout"].dbu
    container = fill_layout.create_cell(CHIP["fill_name"])
    if name == "Activ":
        areas, summary = fill_feol(container)
    else:
        areas, summary = fill_metal(container, name)
    # The kit's density deck runs in deep mode, which took many times longer
    # on arrays of fill cells than on plain shapes.
    container.flatten(True)
    path = os.path.join(CHIP["work"], f"{name}.gds")
    fill_layout.write(path)
    return name, areas, path, f"{name}: {summary} ({time.time() - tick:.0f} s)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("seal_ring")
    parser.add_argument("output")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    # READ
    layout = db.Layout()
    layout.read(args.input)
    if len(layout.top_cells()) != 1:
        sys.exit(f"chip_fill: {args.input} must have one top cell")
    top = layout.top_cell()
    CHIP.update(layout=layout, top=top, fill_name=f"{top.name}_fill")
    log(f"read {args.input} ({time.time() - start:.0f} s)")

    # SEAL RING
    # The ring comes from the kit's generator and must span the die exactly.
    seal_layout = db.Layout()
    seal_layout.read(args.seal_ring)
    seal_top = seal_layout.top_cell()
    index = layout.find_layer(*DIE_BOUNDARY)
    die = db.Region(top.shapes(index)) if index is not None else db.Region()
    if die.count() != 1:
        sys.exit("chip_fill: the top cell has no single die boundary")
    seal_edge = db.Region(seal_top.begin_shapes_rec(seal_layout.find_layer(*EDGESEAL_BOUNDARY)))
    if seal_edge.bbox() != die.bbox():
        sys.exit(f"chip_fill: seal ring {seal_edge.bbox()} does not match the die {die.bbox()}")
    seal = db.Region(seal_top.begin_shapes_rec(seal_layout.find_layer(*EDGESEAL))).merged()
    inside_seal = seal.holes()
    if inside_seal.count() != 1:
        sys.exit("chip_fill: the seal ring does not enclose one area")

    # KEEP-OUT
    placements = {}
    walk(top, db.ICplxTrans(), placements)
    CHIP["placements"] = placements
    hard = library_boxes([(n, 0) for n in (1, 8, 10, 30, 50, 67, 126, 134)], HARD_MACRO)
    pads = library_boxes([(134, 0)], BOND_PAD)
    allowed = inside_seal.sized(-um(SEAL_MARGIN))
    allowed -= hard.sized(um(MACRO_MARGIN)) + pads.sized(um(BOND_PAD_MARGIN))
    CHIP["allowed"] = allowed
    log(f"{sum(len(t) for t in placements.values())} library cells, fill allowed on "
        f"{allowed.area() * layout.dbu ** 2 / 1e6:.3f} mm2 ({time.time() - start:.0f} s)")

    # FILL
    # One process a layer group, each from the same read layout.
    added = {}
    with tempfile.TemporaryDirectory() as work:
        CHIP["work"] = work
        jobs = ["Metal2", "Activ"] + [name for name in METAL_FILL if name != "Metal2"]
        context = multiprocessing.get_context("fork")
        with context.Pool(args.jobs) as pool:
            results = pool.map(fill_job, jobs, chunksize=1)
        for name, areas, path, summary in results:
            log(summary)
            added.update(areas)
            layout.read(path)

        # WRITE
        fill_cell = layout.cell(CHIP["fill_name"])
        if fill_cell is None or fill_cell.is_empty():
            sys.exit("chip_fill: no fill was placed")
        top.insert(db.CellInstArray(fill_cell.cell_index(), db.Trans()))
        seal_cell = layout.create_cell(seal_top.name)
        seal_cell.copy_tree(seal_top)
        top.insert(db.CellInstArray(seal_cell.cell_index(), db.Trans()))
        layout.write(args.output)

    # REPORT
    die_area = die.area() * layout.dbu ** 2
    log(f"die area {die_area / 1e6:.3f} mm2, fill added in % of it:")
    for name in ["Activ", "GatPoly"] + list(METAL_FILL):
        log(f"  {name:8} {100 * added[name] / die_area:6.2f}")
    log(f"fill done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
