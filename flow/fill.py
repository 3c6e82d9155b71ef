"""Fill for the block: front-end and metal fill shapes from the kit's fill rules, and the no-fill markers.

The metal fill goes into the database (flow/11_2_fill.tcl reads the rectangles that this writes). Activ and
GatPoly fill and the markers go into the GDS alone.
"""

import argparse
import dataclasses
import re
import shutil
import sys

import klayout.db as db

FILLER, NOFILL, DRAWING, PIN = 22, 23, 0, 2
BOUNDARY = (189, 4)
FRONT_END_LAYERS = {"Activ": 1, "GatPoly": 5}
METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
LOWER_METALS = ("Metal1", "Metal2", "Metal3", "Metal4")


@dataclasses.dataclass
class MetalFill:
    """Shapes are (along, across) the layer's routing direction, largest first, each pass in what the last left."""
    horizontal: bool
    shapes: list
    space: float        # fill to fill
    clearance: float    # fill to drawn metal of the same layer
    edge: float         # fill to the block's outline


# Metal(n):filler width 1 to 5 um (MFil.a1, MFil.a2), space 0.42 um (MFil.b) and 0.42 um to Metal(n) (MFil.c).
# TopMetal1:filler width 5 to 10 um (TM1Fil.a, TM1Fil.a1), space 3 um (TM1Fil.b) and 3 um to TopMetal1 (TM1Fil.c).
METAL_FILL = {
    # Between the rails of a row: 3.34 um clear, so 2.0 um tall leaves 0.67 um to each rail.
    "Metal1": MetalFill(True, [(5.0, 2.0), (2.5, 2.0), (1.2, 2.0)], 0.8, 0.42, 1.0),
    "Metal2": MetalFill(False, [(5.0, 2.0), (2.0, 2.0), (2.0, 1.0)], 0.8, 0.42, 1.0),
    "Metal3": MetalFill(True, [(5.0, 2.0), (2.0, 2.0), (2.0, 1.0)], 0.8, 0.42, 1.0),
    "Metal4": MetalFill(False, [(5.0, 2.0), (2.0, 2.0), (2.0, 1.0)], 0.8, 0.42, 1.0),
    "Metal5": MetalFill(True, [(5.0, 2.0), (2.0, 2.0), (2.0, 1.0)], 0.8, 0.42, 1.0),
    "TopMetal1": MetalFill(False, [(5.0, 5.0)], 3.0, 3.0, 1.5),
}

# Activ:filler at most 5 um wide (AFil.a), so longer along a channel, at least 1 um wide (AFil.a1), 0.42 um apart
# (AFil.b). GatPoly:filler 0.7 to 5 um wide (GFil.b, GFil.a), 0.8 um apart (GFil.c), across the Activ with 0.18 um
# of end cap (GFil.j). Passes are (Activ width, Activ height, GatPoly width), the strip across the narrow side.
FRONT_END_PASSES = [(5.0, 12.0, 1.4), (12.0, 5.0, 1.4), (5.0, 5.0, 1.4), (3.0, 3.0, 1.0), (2.0, 2.0, 0.8)]
ACTIV_SPACE = 0.42
POLY_END_CAP = 0.18
POLY_SPACE = 0.8
# Both keep 1.1 um from a cell's Activ, GatPoly, Cont and NWell (AFil.c, AFil.d, GFil.d, GFil.e); the cells'
# layouts, NWell included, lie within their GDS bounding boxes.
FRONT_END_CLEARANCE = 1.1
FRONT_END_EDGE = 1.0

MACRO_MARGIN = 1.0
# Clock nets and the nets of the paths with the least setup slack keep fill 2 um away on their own layer and 1 um
# clear of their footprint on the layers above and below, where a grounded fill would load them most.
QUIET_CLEARANCE = 2.0
QUIET_CROSS = 1.0
PIN_MARGIN = 2.0
TAP_MARGIN = 5.0
# Spare clusters and revision cells keep Metal1 and Metal2 fill this far off, for the wires of a metal-only change
SPARE_MARGIN = 2.0
SPARE_LAYERS = ("Metal1", "Metal2")
# GatPoly:nofill at most 400 um x 400 um (GFil.i)
POLY_NOFILL_TILE = 400.0
POLY_NOFILL_GAP = 0.5

WINDOW, WINDOW_STEP = 800.0, 400.0


def read_keepouts(path):
    """The database's outline, macros, obstructions, pins, tap pads, filler cells and spare clusters, in database
    units."""
    found = {"die": [], "macro": [], "obstruction": [], "pin": [], "tap": [], "filler": [], "clock": [], "timing": [],
             "load": [], "spare": []}
    dbu = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "dbu":
            dbu = int(words[1])
            continue
        kind, name, layer, *box = words
        if kind not in found or len(box) != 4:
            sys.exit(f"keep-outs: cannot read the line '{line.strip()}'")
        found[kind].append((name, layer, db.Box(*map(int, box))))
    if dbu is None or len(found["die"]) != 1:
        sys.exit("keep-outs: the file has no outline or no database unit")
    return found, dbu


def level(layer):
    """A metal layer's place in the stack; other layers are far from every metal."""
    return list(METAL_LAYERS).index(layer) if layer in METAL_LAYERS else -10


def boxes(entries, layer=None):
    return db.Region([box for _, on, box in entries if layer is None or on == layer])


def layer_shapes(layout, cell, number, skip=()):
    """Flat drawing and pin shapes of one layer under a cell, merged, with the cells named in skip left out."""
    region = db.Region()
    for datatype in (DRAWING, PIN):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = db.RecursiveShapeIterator(layout, cell, index)
        shapes.unselect_cells([layout.cell(name).cell_index() for name in skip if layout.has_cell(name)])
        region += db.Region(shapes)
    return region.merged()


_drawn = {}


def drawn(layout, top, number, skip):
    """The layer's shapes in the top cell, with the macros' cells left out, read once a layer."""
    if number not in _drawn:
        _drawn[number] = layer_shapes(layout, top, number, skip)
    return _drawn[number]


def place(out, fill_cell, region, shape, step, space, um):
    """Fill the region with the cell, shapes whole inside it; returns the rectangles and what is left."""
    left = db.Region()
    out.fill_region(region, fill_cell.cell_index(), shape, db.Vector(um(step[0]), 0), db.Vector(0, um(step[1])),
                    None, left, db.Vector(um(space), um(space)))
    rectangles = [shape.transformed(trans) for instance in out.each_inst()
                  if instance.cell_index == fill_cell.cell_index() for trans in instance.cell_inst.each_trans()]
    return rectangles, left


def crowded(boxes, space):
    """Indices of the boxes that lie closer than space to an earlier one. Each pass keeps its spacing inside one
    polygon of the open region, but two polygons can lie closer than that."""
    bucket = max(space * 4, 10000)
    grid = {}
    for index, box in enumerate(boxes):
        for x in range((box.left - space) // bucket, (box.right + space) // bucket + 1):
            for y in range((box.bottom - space) // bucket, (box.top + space) // bucket + 1):
                grid.setdefault((x, y), []).append(index)
    dropped = set()
    for members in grid.values():
        for position, index in enumerate(members):
            if index in dropped:
                continue
            box = boxes[index]
            for other in members[position + 1:]:
                if other in dropped:
                    continue
                near = boxes[other]
                dx = max(0, near.left - box.right, box.left - near.right)
                dy = max(0, near.bottom - box.top, box.bottom - near.top)
                if dx * dx + dy * dy < space * space:
                    dropped.add(max(index, other))
    return dropped


def density(material, macro_share, die, um):
    """Global, least and greatest window density of one layer, in percent. Each macro counts at its master's
    mean density, spread evenly over its outline."""
    def share(window):
        inside = material.area(window)
        for outline, ratio in macro_share:
            overlap = outline & window
            inside += 0 if overlap.empty() else overlap.area() * ratio
        return inside / window.area()

    size, step = um(WINDOW), um(WINDOW_STEP)
    xs = {*range(die.left, max(die.right - size, die.left) + 1, step), max(die.right - size, die.left)}
    ys = {*range(die.bottom, max(die.top - size, die.bottom) + 1, step), max(die.top - size, die.bottom)}
    windows = [share(db.Box(x, y, min(x + size, die.right), min(y + size, die.top))) for x in xs for y in ys]
    return 100 * share(die), 100 * min(windows), 100 * max(windows)


def macro_densities(paths, numbers):
    """Each macro master's share of its outline on each layer."""
    found = {}
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        for cell in layout.top_cells():
            outline = cell.bbox().area()
            found[cell.name] = {}
            for number in numbers:
                area = layer_shapes(layout, cell, number).area()
                found[cell.name][number] = area / outline if outline else 0.0
    return found


def density_lines(args, keepouts, layout, top, macro_names, fills, rectangles, die, um):
    """Density of each layer with its fill."""
    macro_layouts = macro_densities(args.macro_gds, [*FRONT_END_LAYERS.values(), *METAL_LAYERS.values()])
    missing = [name for name in macro_names if name not in macro_layouts]
    if missing:
        sys.exit(f"no layout given for the macros {', '.join(missing)}")
    fills = {**fills, **{name: db.Region(placed) for name, placed in rectangles.items()}}
    lines = ["density (%): layer, global before and after, least window after, greatest window after"]
    for name, number in {**FRONT_END_LAYERS, **METAL_LAYERS}.items():
        macro_share = [(db.Box(box), macro_layouts[master].get(number, 0.0)) for _, master, box in keepouts["macro"]]
        before = density(drawn(layout, top, number, macro_names), macro_share, die, um)[0]
        whole, least, most = density((drawn(layout, top, number, macro_names) + fills[name]).merged(), macro_share,
                                     die, um)
        lines.append(f"density {name} {before:.1f} {whole:.1f} {least:.1f} {most:.1f}")
    return lines


def write_metal(path, rectangles):
    with open(path, "w") as handle:
        for name, placed in rectangles.items():
            for box in placed:
                handle.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the release's merged GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--keepouts", required=True)
    parser.add_argument("--macro-gds", nargs="*", default=[], help="macro layouts, for the density estimate")
    parser.add_argument("--metal-out", required=True, help="metal fill rectangles for the database")
    parser.add_argument("--gds-out", required=True, help="front-end fill and no-fill markers")
    parser.add_argument("--report", required=True)
    parser.add_argument("--metal-layers", nargs="+", choices=list(METAL_LAYERS), default=list(METAL_LAYERS),
                        help="metal layers to fill; the others take their fill from --reuse-metal")
    parser.add_argument("--reuse-metal", help="an earlier release's metal fill rectangles")
    parser.add_argument("--reuse-front-end", help="an earlier release's front-end fill and markers, taken as they are")
    args = parser.parse_args()
    if set(args.metal_layers) != set(METAL_LAYERS) and not args.reuse_metal:
        sys.exit("a fill of some metal layers needs --reuse-metal for the others")

    keepouts, dbu_per_um = read_keepouts(args.keepouts)
    layout = db.Layout()
    layout.read(args.gds)
    if abs(layout.dbu * dbu_per_um - 1) > 1e-9:
        sys.exit(f"the GDS unit {layout.dbu} um differs from the database's 1/{dbu_per_um} um")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"the GDS has no cell {args.top}")

    def um(value):
        return int(round(value * dbu_per_um))

    die = keepouts["die"][0][2]
    macro_names = sorted({master for _, master, _ in keepouts["macro"]})
    missing = [name for name in macro_names if not layout.has_cell(name)]
    if missing:
        sys.exit(f"the GDS has no layout of the macros {', '.join(missing)}")
    macros = boxes(keepouts["macro"])

    # Outlines of every placed cell and macro, from its layout, NWell included. The top cell also holds the
    # routing's via cells, which have no placement boundary.
    boundary = layout.find_layer(*BOUNDARY)
    placed = {index for index in range(layout.cells())
              if layout.cell(index).name in macro_names
              or boundary is not None and not layout.cell(index).bbox_per_layer(boundary).empty()}
    outlines = db.Region()
    for instance in top.each_inst():
        if instance.cell_index in placed:
            outlines.insert(instance.bbox())
    fillers = boxes(keepouts["filler"])

    out_layout = db.Layout()
    out_layout.dbu = layout.dbu
    out = out_layout.create_cell(args.top)
    report = [f"fill of {args.top}: die {die.width() / dbu_per_um:.2f} x {die.height() / dbu_per_um:.2f} um"]
    rectangles = {}
    pattern_cells = []

    # Metal, and the fill of the layers left as they were
    reused = {}
    if args.reuse_metal:
        with open(args.reuse_metal) as handle:
            for line in handle:
                name, *values = line.split()
                if name not in METAL_LAYERS or len(values) != 4:
                    sys.exit(f"{args.reuse_metal}: cannot read '{line.strip()}'")
                reused.setdefault(name, []).append(db.Box(*(int(value) for value in values)))
    for name, number in METAL_LAYERS.items():
        if name not in args.metal_layers:
            rectangles[name] = reused.get(name, [])
            report.append(f"{name}: {len(rectangles[name])} fill shapes taken from {args.reuse_metal}")
            continue
        rule = METAL_FILL[name]
        allowed = db.Region(die).sized(-um(rule.edge))
        if name in LOWER_METALS:
            allowed -= (macros + boxes(keepouts["obstruction"], name)).sized(um(MACRO_MARGIN))
        if name == "Metal1":
            # Metal1 fill stays out of every cell but the filler cells.
            allowed -= (outlines - fillers).sized(um(rule.clearance))
        allowed -= boxes(keepouts["tap"], name).sized(um(TAP_MARGIN))
        if name in SPARE_LAYERS:
            allowed -= boxes(keepouts["spare"]).sized(um(SPARE_MARGIN))
        allowed -= db.Region([box for _, layer, box in keepouts["pin"]
                              if abs(level(layer) - level(name)) <= 1]).sized(um(PIN_MARGIN))
        allowed -= drawn(layout, top, number, macro_names).sized(um(rule.clearance))
        quiet = keepouts["clock"] + keepouts["timing"] + keepouts["load"]
        allowed -= boxes(quiet, name).sized(um(QUIET_CLEARANCE))
        allowed -= db.Region([box for _, layer, box in quiet
                              if abs(level(layer) - level(name)) == 1]).sized(um(QUIET_CROSS))
        open_area = allowed.area() / dbu_per_um ** 2
        left = allowed
        placed = []
        for along, across in rule.shapes:
            width, height = (along, across) if rule.horizontal else (across, along)
            fill_cell = out_layout.create_cell(f"{name}_fill_{width:g}x{height:g}")
            pattern_cells.append(fill_cell)
            shape = db.Box(0, 0, um(width), um(height))
            fill_cell.shapes(out_layout.layer(number, FILLER)).insert(shape)
            found, left = place(out, fill_cell, left, shape, (width + rule.space, height + rule.space),
                                rule.space, um)
            placed += found
        dropped = crowded(placed, um(rule.space))
        placed = [box for index, box in enumerate(placed) if index not in dropped]
        rectangles[name] = placed
        area = sum(box.area() for box in placed) / dbu_per_um ** 2
        report.append(f"{name}: {open_area:.0f} um2 open, {len(placed)} fill shapes, {area:.0f} um2, "
                      f"{len(dropped)} dropped as too close to another")

    if args.reuse_front_end:
        front_end = db.Layout()
        front_end.read(args.reuse_front_end)
        source = front_end.cell(args.top)
        if source is None:
            sys.exit(f"{args.reuse_front_end} has no cell {args.top}")
        fills = {name: db.Region(source.begin_shapes_rec(front_end.layer(number, FILLER)))
                 for name, number in FRONT_END_LAYERS.items()}
        report.append(f"Activ and GatPoly fill and the no-fill markers taken from {args.reuse_front_end}: "
                      f"{fills['Activ'].count()} and {fills['GatPoly'].count()} fill shapes")
        write_metal(args.metal_out, rectangles)
        report += density_lines(args, keepouts, layout, top, macro_names, fills, rectangles, die, um)
        shutil.copyfile(args.reuse_front_end, args.gds_out)
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("\n".join(report))
        return

    # Activ rectangles, each with a GatPoly strip across its narrow side
    left = db.Region(die).sized(-um(FRONT_END_EDGE)) - outlines.sized(um(FRONT_END_CLEARANCE))
    open_area = left.area() / dbu_per_um ** 2
    activ_boxes, poly_boxes = [], []
    for width, height, poly_width in FRONT_END_PASSES:
        across = width <= height
        cap = um(POLY_END_CAP)
        activ = db.Box(cap, 0, cap + um(width), um(height)) if across else db.Box(0, cap, um(width), cap + um(height))
        middle = (um(height) - um(poly_width)) // 2 if across else (um(width) - um(poly_width)) // 2
        poly = (db.Box(0, middle, um(width) + 2 * cap, middle + um(poly_width)) if across
                else db.Box(middle, 0, middle + um(poly_width), um(height) + 2 * cap))
        cell = out_layout.create_cell(f"front_end_fill_{width:g}x{height:g}")
        pattern_cells.append(cell)
        footprint = activ + poly
        cell.shapes(out_layout.layer(1, FILLER)).insert(footprint)
        step = (footprint.width() / dbu_per_um + max(ACTIV_SPACE, POLY_SPACE if across else ACTIV_SPACE),
                footprint.height() / dbu_per_um + max(ACTIV_SPACE, ACTIV_SPACE if across else POLY_SPACE))
        found, left = place(out, cell, left, footprint, step, POLY_SPACE, um)
        for box in found:
            offset = db.Vector(box.left - footprint.left, box.bottom - footprint.bottom)
            activ_boxes.append(activ.moved(offset))
            poly_boxes.append(poly.moved(offset))
    dropped = crowded(activ_boxes, um(ACTIV_SPACE)) | crowded(poly_boxes, um(POLY_SPACE))
    activ_boxes = [box for index, box in enumerate(activ_boxes) if index not in dropped]
    poly_boxes = [box for index, box in enumerate(poly_boxes) if index not in dropped]
    for box in activ_boxes:
        out.shapes(out_layout.layer(1, FILLER)).insert(box)
    for box in poly_boxes:
        out.shapes(out_layout.layer(5, FILLER)).insert(box)
    fills = {"Activ": db.Region(activ_boxes), "GatPoly": db.Region(poly_boxes)}
    report.append(f"Activ: {open_area:.0f} um2 open, {len(activ_boxes)} fill rectangles, "
                  f"{fills['Activ'].area() / dbu_per_um ** 2:.0f} um2, {len(dropped)} dropped as too close to another")
    report.append(f"GatPoly: {len(poly_boxes)} fill strips, {fills['GatPoly'].area() / dbu_per_um ** 2:.0f} um2")

    # No-fill markers over the block for each filled layer; GatPoly's in tiles within the kit's limit
    for number in [1, *METAL_LAYERS.values()]:
        out.shapes(out_layout.layer(number, NOFILL)).insert(die)
    tile, gap = um(POLY_NOFILL_TILE), um(POLY_NOFILL_GAP)
    tiles = 0
    for x in range(die.left, die.right, tile):
        for y in range(die.bottom, die.top, tile):
            marker = db.Box(x, y, min(x + tile - gap, die.right), min(y + tile - gap, die.top))
            out.shapes(out_layout.layer(5, NOFILL)).insert(marker)
            tiles += 1
    report.append(f"no-fill markers: Activ, Metal1 to Metal5 and TopMetal1 over the block, GatPoly in {tiles} tiles")

    report += density_lines(args, keepouts, layout, top, macro_names, fills, rectangles, die, um)

    # The metal fill leaves the GDS here: it comes back through the database and its DEF. The front-end shapes
    # are already in the top cell.
    for cell in pattern_cells:
        out_layout.delete_cell(cell.cell_index())
    out.flatten(True)
    out_layout.write(args.gds_out)
    write_metal(args.metal_out, rectangles)

    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
