#!/usr/bin/env python3
"""A PNG of a metal-only change: its new wires by layer over the spare clusters, macros and tapped registers."""

import argparse
import re
import sys
from pathlib import Path

from drop_map import write_png

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from design_data import read_def, read_lef_sizes  # noqa: E402
from metal_eco import parse_path, split_nets  # noqa: E402

WHITE = (255, 255, 255)
MACRO = (205, 205, 215)
CLUSTER = (250, 200, 120)
USED = (200, 90, 0)
REGISTER = (60, 60, 60)
LAYERS = {"Metal1": (0, 150, 0), "Metal2": (30, 80, 230), "Metal3": (220, 30, 30)}
VIA = (0, 0, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the DEF that the change starts from")
    parser.add_argument("--final", required=True, help="the changed DEF")
    parser.add_argument("--report", required=True, help="the change's report")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pixel", type=float, default=1.0, help="um a pixel")
    parser.add_argument("--margin", type=float, default=30.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = Path(args.report).read_text()
    used = set(re.findall(r"^spare (\S+) ", report, re.M))
    tapped = set()
    for line in re.findall(r"^(?:core count|ring copy) registers: (.*)$", report, re.M):
        tapped.update(line.split())
    change_nets = set(re.findall(r"^net (\S+) ", report, re.M))
    if not used or not change_nets:
        sys.exit(f"{args.report} lists no spare or net of a change")

    # New wiring: the paths of each changed net that its start did not have
    _, start_nets = split_nets(Path(args.start).read_text())
    _, final_nets = split_nets(Path(args.final).read_text())
    old = {net.name: set(net.paths) for net in start_nets}
    wires = []
    for net in final_nets:
        if net.name in change_nets:
            wires += [parse_path(path) for path in net.paths if path not in old.get(net.name, set())]
    if not wires:
        sys.exit("the changed nets have no new wiring")

    sizes = read_lef_sizes(args.lef)
    design = read_def(args.final)
    points = [wire[2] for wire in wires] + [wire[3] for wire in wires if wire[0] == "segment"]
    xs = [x / 1000 for x, _ in points]
    ys = [y / 1000 for _, y in points]
    left, bottom = min(xs) - args.margin, min(ys) - args.margin
    right, top = max(xs) + args.margin, max(ys) + args.margin
    columns = int((right - left) / args.pixel) + 1
    rows = int((top - bottom) / args.pixel) + 1
    pixels = [[WHITE] * columns for _ in range(rows)]

    def paint(x1, y1, x2, y2, colour, least=0):
        first, last = int((x1 - left) / args.pixel), int((x2 - left) / args.pixel)
        low, high = int((y1 - bottom) / args.pixel), int((y2 - bottom) / args.pixel)
        grow = max(0, least - (last - first)) // 2, max(0, least - (high - low)) // 2
        for row in range(low - grow[1], high + grow[1] + 1):
            for column in range(first - grow[0], last + grow[0] + 1):
                if 0 <= row < rows and 0 <= column < columns:
                    pixels[rows - 1 - row][column] = colour

    for name, component in design["components"].items():
        if component["x"] is None:
            continue
        width, height, kind = sizes[component["master"]]
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if kind == "BLOCK":
            paint(*box, MACRO)
        elif name.startswith("spare_"):
            paint(*box, USED if name in used else CLUSTER)
        elif name in tapped:
            paint(*box, REGISTER, 3)

    # Wires by layer, Metal3 over Metal2 over Metal1, and the vias over all
    for layer in LAYERS:
        for wire in wires:
            if wire[0] == "segment" and wire[1] == layer:
                (x1, y1), (x2, y2) = wire[2], wire[3]
                paint(min(x1, x2) / 1000, min(y1, y2) / 1000, max(x1, x2) / 1000, max(y1, y2) / 1000,
                      LAYERS[layer], 2)
    for wire in wires:
        if wire[0] == "via":
            x, y = wire[2]
            paint(x / 1000, y / 1000, x / 1000, y / 1000, VIA, 2)
    write_png(args.out, pixels)
    print(f"change map: {args.out}, {columns} x {rows} pixels of {args.pixel:g} um, {len(wires)} new wire pieces, "
          f"window x {left:.0f} to {right:.0f} um, y {bottom:.0f} to {top:.0f} um")


if __name__ == "__main__":
    main()
