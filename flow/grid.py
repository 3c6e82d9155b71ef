#!/usr/bin/env python3
"""Strap widths and pitches of the supply grid from the drop and current-density budgets.

Each rail is modelled as a mesh of TopMetal1 straps (north to south) and Metal5 straps (east to west), joined by
TopVia1 arrays where they cross and fed only at the taps. The load is spread evenly over the die. The Metal1
rails, which also spread current, are left out, so the model errs on the high side.
"""

import argparse
import json
import math
from pathlib import Path

import numpy as np

from design_data import load_settings

# Sheet resistance in ohm per square, cut resistance in ohm, current limits in mA per um or per cut, and the
# enclosures of the via rules, from the technology LEF
METAL5 = {"sheet": 0.103, "limit": 2.0}
TOP_METAL1 = {"sheet": 0.021, "limit": 15.0}
TOP_VIA1 = {"cut": 4.0, "width": 0.42, "space": 0.42, "below": 0.0, "above": 0.61, "limit": 1.4}
TOP_VIA2 = {"cut": 2.2, "width": 0.9, "space": 1.06, "enclosure": 0.5, "limit": 10.0}

# Candidates: Metal5 is also the top signal layer, so its share of the tracks is kept least.
# Metal5 straps lie between two cell rails, so that the rails' via stacks to TopMetal1 pass beside them; half a
# pitch is therefore a whole number of rows.
ROW = 3.78
METAL5_WIDTHS = [1.2, 1.6, 2.0, 2.5]
METAL5_PITCHES = [round(2 * ROW * rows, 2) for rows in range(4, 10)]
TOP_WIDTHS = [2.2, 3.0, 4.0, 5.0, 6.0, 8.0, 10.0]
TOP_PITCHES = [39.36, 49.2, 59.04, 78.72, 98.4]
# TopMetal1 carries no signals, so its straps also meet the layer's minimum density of 25% without fill.
TOP_DENSITY = (0.27, 0.4)
MODEL_SHARE = 0.8


def cuts(length, width, space, enclosure):
    return max(1, math.floor((length - 2 * enclosure + space) / (width + space)))


def solve(die, layout, taps, current_ma):
    """Drop in mV at every crossing, and the currents in straps, vias and taps."""
    width, height = die
    top_width, top_pitch, metal5_width, metal5_pitch = layout
    xs = np.arange(top_pitch / 2, width, top_pitch)
    ys = np.arange(metal5_pitch / 2, height, metal5_pitch)
    nx, ny = len(xs), len(ys)
    vertical = top_width / (TOP_METAL1["sheet"] * metal5_pitch)
    horizontal = metal5_width / (METAL5["sheet"] * top_pitch)
    per_crossing = (cuts(top_width, TOP_VIA1["width"], TOP_VIA1["space"], TOP_VIA1["above"])
                    * cuts(metal5_width, TOP_VIA1["width"], TOP_VIA1["space"], TOP_VIA1["below"]))
    via = per_crossing / TOP_VIA1["cut"]
    load = np.full((nx, ny), current_ma / (nx * ny))
    fixed = np.zeros((nx, ny), dtype=bool)
    for x, y in taps:
        fixed[np.abs(xs - x).argmin(), np.abs(ys - y).argmin()] = True

    def apply(top, metal5):
        out_top = via * (top - metal5)
        out_top[:, :-1] += vertical * (top[:, :-1] - top[:, 1:])
        out_top[:, 1:] += vertical * (top[:, 1:] - top[:, :-1])
        out_metal5 = via * (metal5 - top)
        out_metal5[:-1, :] += horizontal * (metal5[:-1, :] - metal5[1:, :])
        out_metal5[1:, :] += horizontal * (metal5[1:, :] - metal5[:-1, :])
        out_top[fixed] = top[fixed]
        return out_top, out_metal5

    # Conjugate gradients on the two layers, with the taps held at zero drop
    top = np.zeros((nx, ny))
    metal5 = np.zeros((nx, ny))
    rest_top = np.where(fixed, 0.0, load)
    rest_metal5 = np.zeros((nx, ny))
    step_top, step_metal5 = rest_top.copy(), rest_metal5.copy()
    size = np.sum(rest_top ** 2) + np.sum(rest_metal5 ** 2)
    for _ in range(20000):
        product_top, product_metal5 = apply(step_top, step_metal5)
        alpha = size / (np.sum(step_top * product_top) + np.sum(step_metal5 * product_metal5))
        top += alpha * step_top
        metal5 += alpha * step_metal5
        rest_top -= alpha * product_top
        rest_metal5 -= alpha * product_metal5
        new_size = np.sum(rest_top ** 2) + np.sum(rest_metal5 ** 2)
        if new_size < 1e-18 * current_ma ** 2:
            break
        step_top = rest_top + new_size / size * step_top
        step_metal5 = rest_metal5 + new_size / size * step_metal5
        size = new_size

    top_current = vertical * np.abs(np.diff(top, axis=1)).max(initial=0.0)
    metal5_current = horizontal * np.abs(np.diff(metal5, axis=0)).max(initial=0.0)
    via_current = via * np.abs(top - metal5).max() / per_crossing
    tap_current = []
    for x, y in taps:
        i, j = np.abs(xs - x).argmin(), np.abs(ys - y).argmin()
        flow = via * (0 - metal5[i, j])
        if j > 0:
            flow += vertical * (0 - top[i, j - 1])
        if j < ny - 1:
            flow += vertical * (0 - top[i, j + 1])
        tap_current.append(-flow)
    return {
        "drop_mv": float(max(top.max(), metal5.max())),
        "top_metal1_ma_per_um": float(top_current / top_width),
        "metal5_ma_per_um": float(metal5_current / metal5_width),
        "top_via1_ma_per_cut": float(via_current),
        "top_via1_cuts": per_crossing,
        "tap_ma": [round(float(value), 2) for value in tap_current],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.floorplan).read_text())
    grid = load_settings(args.settings)["grid"]
    die = plan["die"][2], plan["die"][3]
    budget = grid["supply_volts"] * 1000 * grid["drop_fraction"]
    share = grid["current_limit_share"]
    rails = {"VDD": grid["vdd_tap_y"], "VSS": grid["vss_tap_y"]}

    # Smallest Metal5 share first, then the smallest TopMetal1 share that meets the budget
    metal5_options = sorted((2 * w / p, w, p) for w in METAL5_WIDTHS for p in METAL5_PITCHES)
    top_options = sorted(((2 * w / p, w, p) for w in TOP_WIDTHS for p in TOP_PITCHES
                          if TOP_DENSITY[0] <= 2 * w / p <= TOP_DENSITY[1] and w >= grid["tap_strap_width"]))
    chosen = None
    for metal5_share, metal5_width, metal5_pitch in metal5_options:
        for top_share, top_width, top_pitch in top_options:
            layout = (top_width, top_pitch, metal5_width, metal5_pitch)
            results = {}
            for rail, tap_y in rails.items():
                taps = [(x * die[0], tap_y * die[1]) for x in grid["tap_x"]]
                results[rail] = solve(die, layout, taps, grid["rail_current_ma"])
            worst = max(result["drop_mv"] for result in results.values())
            dense = max(max(result["tap_ma"]) for result in results.values())
            fits = (worst <= MODEL_SHARE * budget
                    and all(r["top_metal1_ma_per_um"] <= share * TOP_METAL1["limit"] for r in results.values())
                    and all(r["metal5_ma_per_um"] <= share * METAL5["limit"] for r in results.values())
                    and all(r["top_via1_ma_per_cut"] <= share * TOP_VIA1["limit"] for r in results.values())
                    and dense <= grid["tap_cuts"] * share * TOP_VIA2["limit"])
            if fits:
                chosen = (layout, results, metal5_share, top_share)
                break
        if chosen:
            break
    if chosen is None:
        raise SystemExit("no strap layout meets the drop and current budgets")

    (top_width, top_pitch, metal5_width, metal5_pitch), results, metal5_share, top_share = chosen
    tap_height = grid["tap_cuts"] * TOP_VIA2["width"] + (grid["tap_cuts"] - 1) * TOP_VIA2["space"] \
        + 2 * TOP_VIA2["enclosure"]
    taps = [{"net": rail, "x": x, "y": tap_y} for rail, tap_y in rails.items() for x in grid["tap_x"]]

    derivation = {
        "budget_mv": budget, "model_share": MODEL_SHARE, "rail_current_ma": grid["rail_current_ma"],
        "top_metal1": {"width": top_width, "pitch": top_pitch, "share_of_layer": round(top_share, 3)},
        "metal5": {"width": metal5_width, "pitch": metal5_pitch, "share_of_tracks": round(metal5_share, 3)},
        "limits": {"top_metal1_ma_per_um": share * TOP_METAL1["limit"], "metal5_ma_per_um": share * METAL5["limit"],
                   "top_via1_ma_per_cut": share * TOP_VIA1["limit"],
                   "tap_ma": grid["tap_cuts"] * share * TOP_VIA2["limit"]},
        "rails": results,
        "taps": taps,
    }
    Path(args.json).write_text(json.dumps(derivation, indent=1) + "\n")
    lines = ["# Written by flow/grid.py; do not edit",
             f"set top_width {top_width:g}", f"set top_pitch {top_pitch:g}",
             f"set metal5_width {metal5_width:g}", f"set metal5_pitch {metal5_pitch:g}",
             f"set tap_height {tap_height:.2f}", "set taps {"]
    for tap in taps:
        lines.append(f"    {{{tap['net']} {tap['x']:g} {tap['y']:g}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    for rail, result in results.items():
        print(f"{rail}: drop {result['drop_mv']:.2f} mV of {budget:.1f}, TopMetal1 {result['top_metal1_ma_per_um']:.2f} "
              f"mA/um, Metal5 {result['metal5_ma_per_um']:.3f} mA/um, TopVia1 {result['top_via1_ma_per_cut']:.3f} "
              f"mA/cut, taps {result['tap_ma']} mA")
    print(f"TopMetal1 {top_width:g} um every {top_pitch:g} um, Metal5 {metal5_width:g} um every {metal5_pitch:g} um")


if __name__ == "__main__":
    main()
