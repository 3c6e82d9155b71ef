"""Holds the fill's outputs to its keep-outs, shape sizes and no-fill markers."""

import argparse
import sys

import klayout.db as db

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LOWER_METALS = METALS[:4]
FRONT_END = {"Activ": 1, "GatPoly": 5}
MARKED = {"Activ": 1, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
TOP_METAL2 = 134
GENERAL_MARKER = (160, 0)
FILL, NOFILL = 22, 23
BOUNDARY = (189, 4)

# Fill shape sizes in um, smallest and largest side (MFil.a1 and MFil.a2, TM1Fil.a and TM1Fil.a1)
SIZES = {name: (1.0, 5.0) for name in METALS[:5]} | {"TopMetal1": (5.0, 10.0)}
PIN_MARGIN = 2.0
TAP_MARGIN = 5.0
# Spare clusters and revision cells, on Metal1 and Metal2
SPARE_MARGIN = 2.0
# Clock nets and the nets of the most critical paths: on their own layer, and on the layers above and below
NET_MARGIN = 2.0
NET_CROSS_MARGIN = 1.0
POLY_TILE = 400.0
# The GatPoly markers are tiles with gaps between them. Gaps up to 1 um still count as covered.
POLY_GAP = 1.0

RULES = ["outline", "pin margin", "tap margin", "net margin", "spare margin", "macro", "obstruction", "Metal1 cells", "TopMetal2",
         "front-end cells", "markers", "general marker", "GatPoly tiles", "size", "empty"]


class Unreadable(Exception):
    pass


def four(words, where):
    try:
        x1, y1, x2, y2 = map(int, words)
    except ValueError:
        raise Unreadable(f"{where}: not four integers")
    if len(words) != 4 or x1 >= x2 or y1 >= y2:
        raise Unreadable(f"{where}: not a box")
    return db.Box(x1, y1, x2, y2)


def read_keepouts(path):
    found = {"die": [], "macro": [], "obstruction": [], "pin": [], "tap": [], "filler": [], "clock": [], "timing": [],
             "load": [], "spare": []}
    dbu = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{number}"
            if words[:1] == ["dbu"] and len(words) == 2 and words[1].isdigit():
                dbu = int(words[1])
            elif len(words) == 7 and words[0] in found:
                found[words[0]].append((words[1], words[2], four(words[3:], where)))
            else:
                raise Unreadable(f"{where}: cannot read '{line.strip()}'")
    if dbu is None or len(found["die"]) != 1:
        raise Unreadable(f"{path}: needs one die line and one dbu line")
    wired = found["pin"] + found["tap"] + found["obstruction"] + found["clock"] + found["timing"] + found["load"]
    for _, layer, _ in wired:
        if layer not in METALS:
            raise Unreadable(f"{path}: unknown layer {layer}")
    return found, dbu


def read_metal(path):
    fill = {name: [] for name in METALS}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] not in fill:
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
            fill[words[0]].append(four(words[1:], f"{path}:{number}"))
    return fill


def read_gds(path, top_name, dbu):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable(f"{path} has no cell {top_name}")
    if abs(layout.dbu * dbu - 1) > 1e-9:
        raise Unreadable(f"{path}: unit {layout.dbu} um, the keep-outs' 1/{dbu} um")
    return layout, top


def on_layer(layout, top, number, datatype):
    region = db.Region()
    index = layout.find_layer(number, datatype)
    if index is not None:
        region.insert(db.RecursiveShapeIterator(layout, top, index))
    return region


def shapes(boxes):
    region = db.Region(boxes)
    region.merged_semantics = False
    return region


def over(fill, keepout):
    # Take the boolean first, because overlapping() alone takes minutes on the whole block's fill.
    common = fill & keepout
    return fill.overlapping(common) if not common.is_empty() else db.Region()


def first(region, dbu):
    box = min((polygon.bbox() for polygon in region.each()), key=lambda found: (found.bottom, found.left))
    return box, " ".join(f"{value / dbu:.3f}" for value in (box.left, box.bottom, box.right, box.top))


def near(box, entries, margin):
    return next((name for name, _, area in entries if area.enlarged(margin, margin).overlaps(box)), "?")


def check(args):
    keepouts, dbu = read_keepouts(args.keepouts)
    metal = read_metal(args.metal)
    layout, top = read_gds(args.gds, args.top, dbu)
    out_layout, out_top = read_gds(args.front_end, args.top, dbu)
    die = keepouts["die"][0][2]
    quiet = keepouts["clock"] + keepouts["timing"] + keepouts["load"]

    def um(value):
        return int(round(value * dbu))

    fill = {name: shapes(boxes) for name, boxes in metal.items()}
    for name, number in FRONT_END.items():
        fill[name] = on_layer(out_layout, out_top, number, FILL)
        fill[name].merged_semantics = False
    for name in [*FRONT_END, *METALS[:6]]:
        print(f"{name}: {fill[name].count()} fill shapes")

    failures = []

    def fail(rule, layer, found, what):
        if found.is_empty():
            return None
        box, text = first(found, dbu)
        failures.append(f"FAIL {rule}: {layer} {found.count()} fill shapes {what}, first {text}")
        return box

    # Cells in the start layout: every instance with a placement boundary, and the macros. Vias are instances too.
    boundary = layout.find_layer(*BOUNDARY)
    masters = {master for _, master, _ in keepouts["macro"]}
    cells = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name in masters or (boundary is not None and not cell.shapes(boundary).is_empty()):
            cells.insert(instance.bbox())
    fillers = db.Region([area for _, _, area in keepouts["filler"]])

    # Keep-outs
    for name in [*FRONT_END, *METALS[:6]]:
        outside = [polygon.bbox() for polygon in fill[name].each() if not polygon.bbox().inside(die)]
        fail("outline", name, shapes(outside), "outside the block outline")

    for name in METALS[:6]:
        level = METALS.index(name)
        pins = [entry for entry in keepouts["pin"] if abs(METALS.index(entry[1]) - level) <= 1]
        margins = db.Region([area.enlarged(um(PIN_MARGIN), um(PIN_MARGIN)) for _, _, area in pins])
        box = fail("pin margin", name, over(fill[name], margins), f"within {PIN_MARGIN:g} um of a signal pin")
        if box:
            failures[-1] += f" (pin {near(box, pins, um(PIN_MARGIN))})"

        taps = [entry for entry in keepouts["tap"] if entry[1] == name]
        margins = db.Region([area.enlarged(um(TAP_MARGIN), um(TAP_MARGIN)) for _, _, area in taps])
        box = fail("tap margin", name, over(fill[name], margins), f"within {TAP_MARGIN:g} um of a tap pad")
        if box:
            failures[-1] += f" ({near(box, taps, um(TAP_MARGIN))})"

        nets = [entry for entry in quiet if entry[1] == name]
        crossing = [entry for entry in quiet if abs(METALS.index(entry[1]) - level) == 1]
        margins = db.Region([area.enlarged(um(NET_MARGIN), um(NET_MARGIN)) for _, _, area in nets]
                            + [area.enlarged(um(NET_CROSS_MARGIN), um(NET_CROSS_MARGIN)) for _, _, area in crossing])
        box = fail("net margin", name, over(fill[name], margins),
                   f"within {NET_MARGIN:g} um of a clock, critical or near-limit net, "
                   f"or {NET_CROSS_MARGIN:g} um across one")
        if box:
            name_near = near(box, nets, um(NET_MARGIN))
            failures[-1] += f" ({near(box, crossing, um(NET_CROSS_MARGIN)) if name_near == '?' else name_near})"

        if name in ("Metal1", "Metal2"):
            spares = keepouts["spare"]
            margins = db.Region([area.enlarged(um(SPARE_MARGIN), um(SPARE_MARGIN)) for _, _, area in spares])
            box = fail("spare margin", name, over(fill[name], margins),
                       f"within {SPARE_MARGIN:g} um of a spare cluster")
            if box:
                failures[-1] += f" ({near(box, spares, um(SPARE_MARGIN))})"

    for name in LOWER_METALS:
        box = fail("macro", name, over(fill[name], db.Region([area for *_, area in keepouts["macro"]])),
                   "over a macro")
        if box:
            failures[-1] += f" ({near(box, keepouts['macro'], 0)})"
        blocked = [entry for entry in keepouts["obstruction"] if entry[1] == name]
        box = fail("obstruction", name, over(fill[name], db.Region([area for *_, area in blocked])),
                   "over a macro's obstruction")
        if box:
            failures[-1] += f" ({near(box, blocked, 0)})"

    fail("Metal1 cells", "Metal1", over(fill["Metal1"], cells - fillers), "over a cell other than a filler")

    for name in FRONT_END:
        fail("front-end cells", name, over(fill[name], cells), "over a cell")

    # Layers that must stay empty
    drawn = sum(on_layer(out_layout, out_top, TOP_METAL2, datatype).count()
                for datatype in range(256) if out_layout.find_layer(TOP_METAL2, datatype) is not None)
    if fill["TopMetal2"].count() or drawn:
        failures.append(f"FAIL TopMetal2: {fill['TopMetal2'].count()} fill shapes in {args.metal}, {drawn} shapes "
                        f"on {TOP_METAL2}/x in {args.front_end}")
    general = on_layer(out_layout, out_top, *GENERAL_MARKER)
    if not general.is_empty():
        failures.append(f"FAIL general marker: {general.count()} shapes on {GENERAL_MARKER[0]}/{GENERAL_MARKER[1]}")

    # No-fill markers
    for name, number in {**MARKED, "GatPoly": FRONT_END["GatPoly"]}.items():
        markers = on_layer(out_layout, out_top, number, NOFILL)
        if name == "GatPoly":
            markers = markers.sized(um(POLY_GAP) // 2)
        if markers.is_empty():
            failures.append(f"FAIL markers: {name} has no no-fill marker ({number}/{NOFILL})")
        elif not (db.Region(die) - markers).is_empty():
            failures.append(f"FAIL markers: {name} no-fill marker ({number}/{NOFILL}) leaves part of the block open")
    tiles = on_layer(out_layout, out_top, FRONT_END["GatPoly"], NOFILL)
    tiles.merged_semantics = False
    large = shapes([tile.bbox() for tile in tiles.each()
                    if max(tile.bbox().width(), tile.bbox().height()) > um(POLY_TILE)])
    if not large.is_empty():
        _, text = first(large, dbu)
        failures.append(f"FAIL GatPoly tiles: {large.count()} no-fill markers over {POLY_TILE:g} um, first {text}")

    # Shape sizes and empty layers
    for name, (least, most) in SIZES.items():
        wrong = [box for box in metal[name]
                 if not um(least) <= min(box.width(), box.height()) <= max(box.width(), box.height()) <= um(most)]
        if wrong:
            box = wrong[0]
            failures.append(f"FAIL size: {name} {len(wrong)} fill shapes outside {least:g} to {most:g} um, first "
                            f"{box.width() / dbu:.3f} x {box.height() / dbu:.3f} um at {box.left / dbu:.3f} "
                            f"{box.bottom / dbu:.3f}")
    for name in [*FRONT_END, *METALS[:6]]:
        if fill[name].is_empty():
            failures.append(f"FAIL empty: {name} has no fill shapes")

    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--keepouts")
    parser.add_argument("--metal", help="metal fill rectangles, one 'LAYER x1 y1 x2 y2' a line")
    parser.add_argument("--front-end", help="the GDS with the Activ and GatPoly fill and the no-fill markers")
    parser.add_argument("--gds", help="the layout that was filled")
    parser.add_argument("--top")
    parser.add_argument("--rules", action="store_true", help="list the rules and stop")
    args = parser.parse_args()
    if args.rules:
        print("\n".join(RULES))
        return 0
    missing = [option for option in ("keepouts", "metal", "front_end", "gds", "top") if getattr(args, option) is None]
    if missing:
        parser.error(f"missing {', '.join(missing)}")

    try:
        failures = check(args)
    except (Unreadable, OSError) as error:
        print(f"FAIL input: {error}")
        print("FILL FAIL")
        return 2
    except Exception as error:
        print(f"FAIL check: stopped by {type(error).__name__}: {error}")
        print("FILL FAIL")
        return 2
    print("\n".join(failures + ["FILL FAIL" if failures else "FILL PASS"]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
