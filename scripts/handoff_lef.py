"""The block's LEF abstract: the signal pins of the layout tool's abstract, supply pins only at the taps, and
obstructions over every routing layer that the block uses."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

from views import ReadError, read_def, read_lef


def technology(path):
    """Routing layers in order with their least spacing, and the TopVia2 landing of a generated via array."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    layers = {}
    order = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"\bWIDTH\s+0(?:\.0+)?\s+([\d.]+)", body)
        value = spacing or table
        if not value:
            raise ReadError(f"{path}: {name} has no spacing")
        layers[name] = round(float(value.group(1)) * 1000)
        order.append(name)
    return order, layers, text


def landing(text, cuts):
    """Width and height of the TopMetal1 landing of a column of TopVia2 cuts, from the generated via rule."""
    for match in re.finditer(r"^ViaRULE\s+(\S+)\s+GENERATE\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"LAYER\s+TopVia2\s*;", body):
            continue
        enclosure = re.search(r"LAYER\s+TopMetal1\s*;\s*ENCLOSURE\s+([\d.]+)\s+([\d.]+)", body)
        cut = re.search(r"LAYER\s+TopVia2\s*;\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
        pitch = re.search(r"LAYER\s+TopVia2\s*;.*?SPACING\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.S)
        if enclosure and cut and pitch:
            size = float(cut.group(3)) - float(cut.group(1))
            side = max(float(enclosure.group(1)), float(enclosure.group(2)))
            return (round((size + 2 * side) * 1000),
                    round(((cuts - 1) * float(pitch.group(2)) + size + 2 * side) * 1000))
    raise ReadError("no generated via rule for TopVia2 in the technology LEF")


def taps(pins, sources, die, landing_size):
    """The supply pins of the DEF, each holding exactly one source point of its net and as large as the landing."""
    found = {}
    for net, points in sources.items():
        shapes = pins[net].shapes if net in pins and pins[net].supply else []
        if len(shapes) != len(points):
            raise ReadError(f"{net} has {len(shapes)} pins in the DEF and {len(points)} sources")
        for layer, box in shapes:
            inside = [point for point in points if point[0] == layer
                      and box[0] <= round(point[1] * 1000) <= box[2] and box[1] <= round(point[2] * 1000) <= box[3]]
            if len(inside) != 1:
                raise ReadError(f"{net} pin {layer} {box} holds {len(inside)} sources, not one")
            sides = sorted((box[2] - box[0], box[3] - box[1]))
            if sides[0] < min(landing_size) or sides[1] < max(landing_size):
                raise ReadError(f"{net} pin {layer} {box} is smaller than the TopVia2 landing {landing_size}")
            if not (die[0] <= box[0] and box[2] <= die[2] and die[1] <= box[1] and box[3] <= die[3]):
                raise ReadError(f"{net} pin {box} leaves the die")
        found[net] = shapes
    extra = [name for name, pin in pins.items() if pin.supply and name not in sources]
    if extra:
        raise ReadError(f"supply pins without sources: {', '.join(extra)}")
    return found


def subtract(die, holes):
    """Rectangles that cover the die less the holes, in slabs merged where they line up."""
    ys = sorted({die[1], die[3]} | {y for hole in holes for y in (hole[1], hole[3]) if die[1] < y < die[3]})
    slabs = []
    for bottom, top in zip(ys, ys[1:]):
        cuts = sorted((hole[0], hole[2]) for hole in holes if hole[1] < top and hole[3] > bottom)
        spans = []
        x = die[0]
        for left, right in cuts:
            if left > x:
                spans.append((x, left))
            x = max(x, right)
        if x < die[2]:
            spans.append((x, die[2]))
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == bottom:
            slabs[-1][1] = top
        else:
            slabs.append([bottom, top, spans])
    return [(left, bottom, right, top) for bottom, top, spans in slabs for left, right in spans]


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def lef_box(box):
    return " ".join(microns(value) for value in box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="the layout tool's abstract of the routed design")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--settings", required=True, help="floorplan settings with the signal layers and tap cuts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        settings = tomllib.loads(Path(args.settings).read_text())
        sources = tomllib.loads(Path(args.config).read_text())["power"]["sources"]
        order, spacing, tech_text = technology(args.tech_lef)
        lowest, highest = settings["layers"]["signal"]
        blocked = order[order.index(lowest):order.index(highest) + 1]
        landing_size = landing(tech_text, settings["grid"]["tap_cuts"])
        die, def_pins = read_def(args.def_path)
        name, size, _, _ = read_lef(args.abstract)
        if size != (die[2] - die[0], die[3] - die[1]):
            raise ReadError(f"abstract size {size} differs from the DEF's die {die}")
        supply_shapes = taps(def_pins, sources, die, landing_size)
        supply_layers = {layer for shapes in supply_shapes.values() for layer, _ in shapes}
        if len(supply_layers) != 1:
            raise ReadError(f"taps on {len(supply_layers)} layers")
        tap_layer = supply_layers.pop()
        text = re.sub(r"#[^\n]*", "", Path(args.abstract).read_text())
        blocks = {match.group(1): match.group(0) for match in
                  re.finditer(r"^  PIN\s+(\S+)\s*\n.*?^  END\s+\1\s*\n", text, re.M | re.S)}
    except (ReadError, OSError, KeyError, ValueError) as error:
        print(f"handoff LEF: cannot write: {error}", file=sys.stderr)
        return 2

    signals = [pin for pin in def_pins.values() if not pin.supply]
    missing = [pin.name for pin in signals if pin.name not in blocks]
    if missing:
        print(f"handoff LEF: the abstract lacks pins {', '.join(missing[:5])}", file=sys.stderr)
        return 2

    # Each signal pin is cut out of its layer's obstruction with the layer's spacing around it, so that a wire of
    # the top can reach it from outside the die.
    holes = {layer: [] for layer in blocked}
    for pin in signals:
        for layer, box in pin.shapes:
            if layer not in holes:
                print(f"handoff LEF: pin {pin.name} is on {layer}, outside {lowest} to {highest}", file=sys.stderr)
                return 2
            gap = spacing[layer]
            holes[layer].append((max(die[0], box[0] - gap), max(die[1], box[1] - gap),
                                 min(die[2], box[2] + gap), min(die[3], box[3] + gap)))
    # The straps above are blocked but for the taps, so that the top reaches the grid there alone.
    holes[tap_layer] = [box for shapes in supply_shapes.values() for _, box in shapes]

    lines = [f"# Generated by scripts/handoff_lef.py from the abstract of the routed design, {args.def_path} and the",
             f"# [power] sources of {args.config}; do not edit.",
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "UNITS", "  DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {name}", "  CLASS BLOCK ;", f"  FOREIGN {name} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {microns(size[0])} BY {microns(size[1])} ;"]
    for pin in sorted(signals, key=lambda pin: pin.name):
        lines.append(blocks[pin.name].rstrip("\n"))
    for net, shapes in supply_shapes.items():
        use = def_pins[net].use
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for layer, box in sorted(shapes, key=lambda shape: shape[1]):
            lines += ["    PORT", f"      LAYER {layer} ;", f"        RECT {lef_box(box)} ;", "    END"]
        lines.append(f"  END {net}")
    lines.append("  OBS")
    for layer in blocked + [tap_layer]:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {lef_box(box)} ;" for box in subtract(die, holes[layer])]
    lines += ["  END", f"END {name}", "", "END LIBRARY"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{net} {len(shapes)}" for net, shapes in supply_shapes.items())
    print(f"handoff LEF: {args.out}, {len(signals)} signal pins, taps {counts} on {tap_layer}, obstructions "
          f"{lowest} to {highest} and {tap_layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
