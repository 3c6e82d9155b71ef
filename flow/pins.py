#!/usr/bin/env python3
"""Pin places of mvr by edge, from the floorplan and the netlist's ports."""

import argparse
import json
import re
from pathlib import Path

from design_data import load_settings

TRACK_X = 0.48
TRACK_Y = 0.42


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def spread(names, low, high, step):
    """Centres of names spaced evenly over low..high, on the track grid."""
    if not names:
        return []
    if len(names) == 1:
        return [round(round((low + high) / 2 / step) * step, 3)]
    pitch = (high - low) / (len(names) - 1)
    if pitch < 2 * step:
        raise SystemExit(f"{len(names)} pins do not fit between {low:.1f} and {high:.1f}")
    return [round(round((low + index * pitch) / step) * step, 3) for index in range(len(names))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.floorplan).read_text())
    layers = load_settings(args.settings)["layers"]
    ports = {name: tuple(value) for name, value in plan["ports"].items()}
    x0, y0, x1, y1 = plan["core"]
    width, height = plan["die"][2], plan["die"][3]
    lanes = plan["lanes"]
    placed = {}

    def edge(names, side, low, high):
        layer = layers["pin_horizontal"] if side in ("west", "east") else layers["pin_vertical"]
        step = TRACK_Y if side in ("west", "east") else TRACK_X
        for name, at in zip(names, spread(names, low, high, step)):
            if name in placed:
                raise SystemExit(f"{name} is placed twice")
            x, y = {"west": (0.0, at), "east": (width, at), "north": (at, height), "south": (at, 0.0)}[side]
            placed[name] = {"side": side, "layer": layer, "x": x, "y": y}

    def take(pattern):
        names = []
        for name, (direction, size) in ports.items():
            if re.fullmatch(pattern, name):
                names += bits(name, size)
        return names

    # Layer input by the line buffers: each layer's half of the word at its own channel
    groups = plan["groups"]
    layer_data = take("layer_data")
    half = len(layer_data) // 2
    edge(layer_data[half:], "west", *groups["fg"]["channel"])
    edge(layer_data[:half], "west", *groups["bg"]["channel"])
    middle = [groups["fg"]["top"] + 10, groups["bg"]["bottom"] - 10]
    edge(take("layer_valid|layer_sof|layer_eol") + ["vid_rst_n", "vid_clk"], "west", *middle)

    # View streams at the height of each lane's strip
    per_lane = {}
    for name in ("view_ready", "view_valid", "view_sof", "view_eol", "view_reverse", "view_data"):
        names = take(name)
        share = len(names) // lanes
        for index, bit in enumerate(names):
            per_lane.setdefault(index // share, []).append(bit)
    for strip in plan["strips"]:
        low, high = strip["logic"]
        edge(per_lane[strip["lane"]], "east", low + 10, high - 10)

    # Ring and test ports at the west end of the north edge, above the ring node
    north = take("ring_clk") + take("ring_rst_n") + take("ring_in_valid") + take("ring_in_data")
    north += take("ring_out_valid") + take("ring_out_data") + take("test_mode") + take("scan_en")
    north += take("scan_in") + take("scan_out")
    column = plan["column"]
    edge(north, "north", column[0] + 20, column[2] - 20)

    # Core clock above the spine between the window columns
    spine = plan["spine"]
    edge(["core_rst_n", "core_clk"], "north", spine[0] + 8, spine[1] - 8)

    missing = [bit for name, (direction, size) in ports.items() for bit in bits(name, size) if bit not in placed]
    if missing:
        raise SystemExit(f"ports without a place: {missing[:8]}")

    lines = ["# Written by flow/pins.py; do not edit"]
    for name, pin in placed.items():
        lines.append(f"place_pin -pin_name {{{name}}} -layer {pin['layer']} -location {{{pin['x']:g} {pin['y']:g}}} "
                     "-force_to_die_boundary")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    Path(args.json).write_text(json.dumps(placed, indent=1) + "\n")
    print(f"{len(placed)} pins placed")


if __name__ == "__main__":
    main()
