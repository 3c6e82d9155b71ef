#!/usr/bin/env python3
"""A PNG map of the spare clusters of a placed DEF, with their reach, the registers, the macros and the taps."""

import argparse
import math
import re
import sys
from pathlib import Path

from drop_map import write_png

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from design_data import load_settings, read_def, read_lef_pins, read_lef_sizes  # noqa: E402

PIXEL = 2.0
WHITE = (255, 255, 255)
MACRO = (200, 200, 210)
REGISTER = (120, 120, 120)
CLUSTER = (220, 30, 30)
REACH = (240, 150, 150)
REVISION = (30, 80, 230)
TAP = (0, 0, 0)
# Smallest mark of a cluster, in pixels, so that one stands out at this scale
MARK = 3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = load_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    pins = read_lef_pins(args.lef)
    design = read_def(args.def_path)
    die = design["die"]
    columns = int((die[2] - die[0]) / PIXEL) + 1
    rows = int((die[3] - die[1]) / PIXEL) + 1
    pixels = [[WHITE] * columns for _ in range(rows)]

    def paint(x1, y1, x2, y2, colour, least=0):
        left, right = int(x1 / PIXEL), int(x2 / PIXEL)
        bottom, top = int(y1 / PIXEL), int(y2 / PIXEL)
        grow_x = max(0, least - (right - left)) // 2
        grow_y = max(0, least - (top - bottom)) // 2
        for row in range(bottom - grow_y, top + grow_y + 1):
            for column in range(left - grow_x, right + grow_x + 1):
                if 0 <= row < rows and 0 <= column < columns:
                    pixels[rows - 1 - row][column] = colour

    clusters = {}
    revision = set(settings["revision"]["value"] + settings["revision"]["other"])
    for name, component in design["components"].items():
        if component["x"] is None:
            continue
        width, height, kind = sizes[component["master"]]
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        match = re.match(r"spare_(.+?)_", name)
        if match:
            found = clusters.setdefault(match.group(1), list(box))
            found[:] = [min(found[0], box[0]), min(found[1], box[1]), max(found[2], box[2]), max(found[3], box[3])]
        elif kind == "BLOCK":
            paint(*box, MACRO)
        elif "CLK" in pins[component["master"]] and pins[component["master"]].get("Q") == "OUTPUT":
            paint((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2,
                  REGISTER)

    # Reach of each cluster as a circle, then the clusters, the revision cells and the taps over everything
    reach = settings["siting"]["reach"]
    for box in clusters.values():
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for step in range(int(2 * math.pi * reach / PIXEL)):
            angle = step * PIXEL / reach
            x, y = centre_x + reach * math.cos(angle), centre_y + reach * math.sin(angle)
            paint(x, y, x, y, REACH)
    for box in clusters.values():
        paint(*box, CLUSTER, MARK)
    for name in revision & set(design["components"]):
        component = design["components"][name]
        if component["x"] is not None:
            width, height, _ = sizes[component["master"]]
            paint(component["x"], component["y"], component["x"] + width, component["y"] + height, REVISION, MARK)
    for pin in design["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            for layer, x, y in pin["places"]:
                if layer == "TopMetal1":
                    paint(x - 4, y - 4, x + 4, y + 4, TAP, MARK)
    write_png(args.out, pixels)
    print(f"spare map: {args.out}, {columns} x {rows} pixels of {PIXEL:g} um, {len(clusters)} clusters")


if __name__ == "__main__":
    main()
