"""The fill test's small layout from its description, and bad copies of the fill's outputs on it."""

import argparse
import collections
import sys
from pathlib import Path

import klayout.db as db

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FRONT_END = {"Activ": 1, "GatPoly": 5}
DRAWING, PIN, FILL = 0, 2, 22
BOUNDARY = (189, 4)
RAIL_WIDTH, ROW_PITCH = 440, 3780


def box(words):
    x1, y1, x2, y2 = map(int, words)
    if x1 >= x2 or y1 >= y2:
        raise ValueError(f"empty box {x1} {y1} {x2} {y2}")
    return db.Box(x1, y1, x2, y2)


def read_description(path):
    entries = collections.defaultdict(list)
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        try:
            kind = words[0]
            if kind == "die":
                entries[kind].append((words[1], box(words[2:6])))
            elif kind == "rails":
                x1, x2, y, rows = map(int, words[1:5])
                entries[kind].append((x1, x2, y, rows))
            elif kind == "cells":
                entries[kind].append((words[1], words[2], int(words[3]), int(words[4]), words[5], int(words[6])))
            elif kind == "macro":
                entries[kind].append((words[1], words[2], box(words[3:7]), words[7:]))
            elif kind in ("obstruction", "pin", "tap", "clock", "timing", "load"):
                entries[kind].append((words[1], words[2], box(words[3:7])))
            elif kind in ("wire", "spare"):
                entries[kind].append((words[1], box(words[2:6])))
            else:
                raise ValueError(f"unknown kind {kind}")
        except (IndexError, ValueError) as error:
            sys.exit(f"{path}:{number}: {error}")
    if len(entries["die"]) != 1:
        sys.exit(f"{path}: needs exactly one die line")
    return entries


def layer(layout, name, purpose):
    return layout.layer(LAYERS[name], purpose)


def build(args):
    case = read_description(args.case)
    kit = db.Layout()
    kit.read(args.cells)
    layout = db.Layout()
    layout.dbu = 0.001
    top_name, die = case["die"][0]
    top = layout.create_cell(top_name)
    expected = [f"die {top_name} - {die.left} {die.bottom} {die.right} {die.top}", "dbu 1000"]

    # Rails
    for x1, x2, y, rows in case["rails"]:
        for row in range(rows + 1):
            middle = y + row * ROW_PITCH
            top.shapes(layer(layout, "Metal1", DRAWING)).insert(
                db.Box(x1, middle - RAIL_WIDTH // 2, x2, middle + RAIL_WIDTH // 2))

    # Kit cells, placed by the lower left corner of their boundary as in a DEF
    copies = {}
    for prefix, master, x, y, orient, count in case["cells"]:
        if master not in copies:
            source = kit.cell(master)
            if source is None:
                sys.exit(f"{args.cells} has no cell {master}")
            copies[master] = layout.create_cell(master)
            copies[master].copy_tree(source)
        cell = copies[master]
        outline = db.Region(cell.shapes(layout.layer(*BOUNDARY))).bbox()
        if outline.empty():
            sys.exit(f"{master} has no boundary on {BOUNDARY[0]}/{BOUNDARY[1]}")
        turn = {"N": db.Trans.R0, "FS": db.Trans.M0}.get(orient)
        if turn is None:
            sys.exit(f"orientation {orient} of {prefix} is not N or FS")
        for index in range(count):
            corner = outline.transformed(db.Trans(turn, 0, 0)).p1
            place = db.Trans(turn, x + index * outline.width() - corner.x, y - corner.y)
            top.insert(db.CellInstArray(cell.cell_index(), place))
            if master.startswith("sg13g2_fill"):
                placed = outline.transformed(place)
                expected.append(f"filler {prefix}_{index} - {placed.left} {placed.bottom} {placed.right} {placed.top}")

    # Macro: a plain cell of the case's own, also written alone for the density estimate
    macro_layout = db.Layout()
    macro_layout.dbu = layout.dbu
    for instance, master, outline, layers in case["macro"]:
        for target in (layout, macro_layout):
            cell = target.cell(master) or target.create_cell(master)
            if cell.is_empty():
                for name in layers:
                    cell.shapes(layer(target, name, DRAWING)).insert(db.Box(0, 0, outline.width(), outline.height()))
        top.insert(db.CellInstArray(layout.cell(master).cell_index(), db.Trans(outline.left, outline.bottom)))
        expected.append(f"macro {instance} {master} {outline.left} {outline.bottom} {outline.right} {outline.top}")
    for instance, name, area in case["obstruction"]:
        expected.append(f"obstruction {instance} {name} {area.left} {area.bottom} {area.right} {area.top}")

    # Pins, tap pads and wires
    for kind in ("pin", "tap"):
        for name, on, area in case[kind]:
            top.shapes(layer(layout, on, DRAWING)).insert(area)
            top.shapes(layer(layout, on, PIN)).insert(area)
            expected.append(f"{kind} {name} {on} {area.left} {area.bottom} {area.right} {area.top}")
    for on, area in case["wire"]:
        top.shapes(layer(layout, on, DRAWING)).insert(area)
    for kind in ("clock", "timing", "load"):
        for name, on, area in case[kind]:
            top.shapes(layer(layout, on, DRAWING)).insert(area)
            expected.append(f"{kind} {name} {on} {area.left} {area.bottom} {area.right} {area.top}")
    for name, area in case["spare"]:
        expected.append(f"spare {name} - {area.left} {area.bottom} {area.right} {area.top}")

    # The committed keep-outs must be what the database would give for this layout.
    found = collections.Counter(line.strip() for line in open(args.keepouts))
    wanted = collections.Counter(expected)
    if found != wanted:
        for line in sorted((wanted - found).elements()):
            print(f"missing from {args.keepouts}: {line}")
        for line in sorted((found - wanted).elements()):
            print(f"not in {args.case}: {line}")
        sys.exit(1)

    layout.write(args.gds)
    macro_layout.write(args.macro_gds)
    print(f"{args.gds}: top cell {top_name}, {top.child_instances()} instances, "
          f"{len(expected) - 2} keep-out lines as in {args.keepouts}")


def shape_layer(name):
    if name in LAYERS:
        return "metal", name
    if name in FRONT_END:
        return "gds", (FRONT_END[name], FILL)
    if "/" in name:
        number, datatype = name.split("/")
        return "gds", (int(number), int(datatype))
    raise ValueError(f"unknown layer {name}")


def first(shapes):
    return min(range(len(shapes)), key=lambda index: (shapes[index].bottom, shapes[index].left))


def edit(args):
    metal = []
    for line in open(args.metal):
        name, *words = line.split()
        metal.append((name, box(words)))
    layout = db.Layout()
    layout.read(args.front_end)
    top = layout.top_cell()

    def gds_shapes(key):
        return top.shapes(layout.layer(*key))

    for number, line in enumerate(open(args.edits), 1):
        words = line.split("#")[0].split()
        if not words or words[0] == "expect":
            continue
        try:
            action, *rest = words
            where, key = shape_layer(rest[0])
            if action in ("move", "resize"):
                if where == "metal":
                    found = [index for index, (name, _) in enumerate(metal) if name == key]
                    shapes = [metal[index][1] for index in found]
                else:
                    found = list(gds_shapes(key).each())
                    shapes = [shape.box for shape in found]
                if not shapes:
                    raise ValueError(f"no shape on {rest[0]} to {action}")
                pick = first(shapes)
                old = shapes[pick]
                x, y = (int(rest[1]), int(rest[2])) if action == "move" else (old.left, old.bottom)
                width, height = (int(rest[1]), int(rest[2])) if action == "resize" else (old.width(), old.height())
                new = db.Box(x, y, x + width, y + height)
                if where == "metal":
                    metal[found[pick]] = (key, new)
                else:
                    found[pick].box = new
            elif action == "add" and where == "metal":
                metal.append((key, box(rest[1:5])))
            elif action == "clear" and where == "metal":
                metal = [entry for entry in metal if entry[0] != key]
            elif action == "draw" and where == "gds":
                gds_shapes(key).insert(box(rest[1:5]))
            elif action == "erase" and where == "gds":
                gds_shapes(key).clear()
            else:
                raise ValueError(f"cannot {action} on {rest[0]}")
        except (IndexError, ValueError) as error:
            sys.exit(f"{args.edits}:{number}: {error}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "metal_fill.txt", "w") as handle:
        for name, area in metal:
            handle.write(f"{name} {area.left} {area.bottom} {area.right} {area.top}\n")
    layout.write(str(out / "front_end_fill.gds"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("layout", help="build the case's GDS and its macro's")
    layout.add_argument("--case", required=True, help="the layout's description")
    layout.add_argument("--keepouts", required=True, help="the committed keep-outs, checked against the layout")
    layout.add_argument("--cells", required=True, help="the kit's standard cell GDS")
    layout.add_argument("--gds", required=True)
    layout.add_argument("--macro-gds", required=True)
    bad = commands.add_parser("edit", help="apply a bad input's edits to the fill outputs of the case")
    bad.add_argument("--edits", required=True)
    bad.add_argument("--metal", required=True)
    bad.add_argument("--front-end", required=True)
    bad.add_argument("--out", required=True, help="folder for the edited metal_fill.txt and front_end_fill.gds")
    args = parser.parse_args()
    build(args) if args.command == "layout" else edit(args)


if __name__ == "__main__":
    main()
