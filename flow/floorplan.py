#!/usr/bin/env python3
"""Outline, macro places and keep-outs of mvr, computed from the synthesized netlist."""

import argparse
import json
import math
import re
from pathlib import Path

from design_data import load_settings, macro_role, read_lef_sizes, read_netlist


def site_of(lef_paths):
    for path in lef_paths:
        match = re.search(r"^SITE\s+\S+.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text(), re.M | re.S)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise SystemExit("no SITE in the LEF files")


def down(value, origin, step):
    return round(origin + math.floor((value - origin) / step + 1e-9) * step, 3)


def up(value, origin, step):
    return round(origin + math.ceil((value - origin) / step - 1e-9) * step, 3)


def cell_areas(instances, sizes, swap):
    standard = 0.0
    scan_growth = 0.0
    macros = []
    for name, master in instances:
        if master not in sizes:
            raise SystemExit(f"no LEF for {master} ({name})")
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            macros.append((name, master))
            continue
        standard += width * height
        if master in swap:
            scan_width, scan_height, _ = sizes[swap[master]]
            scan_growth += scan_width * scan_height - width * height
    return standard, scan_growth, macros


def margins(settings, site_width, row_height):
    """Die to core distances that keep the core on the site grid."""
    margin = settings["outline"]["core_margin"]
    return (round(math.ceil(margin / site_width) * site_width, 3),
            round(math.ceil(margin / row_height) * row_height, 3))


def outline(core_area, settings, site_width, row_height):
    aspect = settings["outline"]["aspect"]
    margin_x, margin_y = margins(settings, site_width, row_height)
    b = 2 * margin_x + 2 * aspect * margin_y
    height = (b + math.sqrt(b * b - 4 * aspect * (4 * margin_x * margin_y - core_area))) / (2 * aspect)
    core_width = math.ceil((aspect * height - 2 * margin_x) / site_width) * site_width
    core_height = math.ceil((height - 2 * margin_y) / row_height) * row_height
    return round(core_width, 3), round(core_height, 3)


def place(settings, macros, sizes, core_width, core_height, row_height, site_width):
    margin_x, margin_y = margins(settings, site_width, row_height)
    halo = settings["macros"]["halo"]
    column = settings["column"]
    strip = settings["strip"]
    x0, y0 = margin_x, margin_y
    x1, y1 = round(x0 + core_width, 3), round(y0 + core_height, 3)
    roles = {name: macro_role(name, master, sizes) for name, master in macros}
    lanes = sorted({role["lane"] for role in roles.values() if role["kind"] == "window"})
    by_role = {}
    for name, role in roles.items():
        by_role[(role["kind"], role["layer"], role["parity"], role["lane"])] = name
    line = next(role for role in roles.values() if role["kind"] == "line")
    table = next(role for role in roles.values() if role["kind"] == "table")
    window = next(role for role in roles.values() if role["kind"] == "window")
    places = []

    def put(key, x, y, orient):
        name = by_role.pop(key)
        role = roles[name]
        places.append({"name": name, "master": dict(macros)[name], "kind": role["kind"], "layer": role["layer"],
                       "lane": role["lane"], "x": x, "y": y, "width": role["width"], "height": role["height"],
                       "orient": orient})

    # West column: per layer, even line buffer, table and odd line buffer from south to north
    line_x = up(x0 + halo, x0, site_width)
    column_east = x0 + column["width"]
    if line_x + line["width"] + halo > column_east:
        raise SystemExit("the column is narrower than a line buffer and its halos")
    table_x = down(line_x + line["width"] - table["width"], x0, site_width)
    group_height = 2 * line["height"] + table["height"] + 2 * column["table_gap"]
    ring_top = y1 - column["ring_height"]
    groups = {}
    for layer, base in (("fg", y0 + halo), ("bg", ring_top - halo - group_height)):
        even_y = up(base, y0, row_height)
        table_y = up(even_y + line["height"] + column["table_gap"], y0, row_height)
        odd_y = up(table_y + table["height"] + column["table_gap"], y0, row_height)
        put(("line", layer, "even", None), line_x, even_y, "MX")
        put(("table", layer, None, None), table_x, table_y, "R0")
        put(("line", layer, "odd", None), line_x, odd_y, "R0")
        groups[layer] = {"bottom": even_y, "top": odd_y + line["height"],
                         "channel": [even_y + line["height"], odd_y]}
    if groups["bg"]["bottom"] < groups["fg"]["top"] + halo:
        raise SystemExit("the core is too short for both line-buffer groups")

    # Lane strips: windows along each strip's north side, pins facing south
    strip_height = core_height / len(lanes)
    strips = []
    fg_x = up(column_east + strip["window_gap"], x0, site_width)
    bg_x = up(fg_x + window["width"] + strip["spine"], x0, site_width)
    if bg_x + window["width"] + halo > x1:
        raise SystemExit("the core is narrower than the window columns")
    for index, lane in enumerate(lanes):
        bottom = y0 + index * strip_height
        top = bottom + strip_height
        window_y = down(top - halo - window["height"], y0, row_height)
        put(("window", "fg", None, lane), fg_x, window_y, "R0")
        put(("window", "bg", None, lane), bg_x, window_y, "R0")
        strips.append({"lane": lane, "bottom": round(bottom, 3), "top": round(top, 3),
                       "logic": [round(bottom, 3), window_y]})
    if by_role:
        raise SystemExit(f"macros without a place: {sorted(by_role.values())}")

    # Keep-outs: hard halos round every macro, and the clock spine beside the windows
    blockages = []
    for macro in places:
        box = [max(x0, macro["x"] - halo), max(y0, macro["y"] - halo),
               min(x1, macro["x"] + macro["width"] + halo), min(y1, macro["y"] + macro["height"] + halo)]
        blockages.append({"kind": "hard", "box": [round(value, 3) for value in box]})
    spine = [fg_x + window["width"], bg_x]
    for item in strips:
        window_y = item["logic"][1]
        blockages.append({"kind": "soft", "box": [round(spine[0], 3), window_y, round(spine[1], 3),
                                                  round(window_y + window["height"], 3)]})

    # Regions that hold units to their part of the floorplan for the first placement. A lane's region is the
    # logic channel of its strip, so that the window rows stay open to the cells of no region.
    regions = [{"name": "column", "units": settings["regions"]["column"],
                "box": [x0, y0, column_east, ring_top]},
               {"name": "ring_corner", "units": settings["regions"]["ring_corner"],
                "box": [x0, ring_top, column_east, y1]}]
    for item in strips:
        regions.append({"name": f"lane_{item['lane']}", "units": [f"g_lane[{item['lane']}].u_lane"],
                        "box": [column_east, item["bottom"], x1, round(item["logic"][1] - halo, 3)]})

    return {
        "core": [x0, y0, round(x1, 3), round(y1, 3)],
        "regions": regions,
        "die": [0.0, 0.0, round(x1 + margin_x, 3), round(y1 + margin_y, 3)],
        "column": [x0, y0, column_east, y1],
        "groups": groups,
        "ring_corner": [x0, ring_top, column_east, y1],
        "ring_kept": [x0, round(y1 - settings["regions"]["ring_depth"], 3), fg_x, y1],
        "strips": strips,
        "spine": [round(spine[0], 3), round(spine[1], 3)],
        "macros": places,
        "blockages": blockages,
        "lanes": len(lanes),
    }


def write_tcl(path, plan, settings):
    lines = ["# Written by flow/floorplan.py from the synthesized netlist; do not edit"]
    lines.append(f"set die_area {{{' '.join(f'{v:g}' for v in plan['die'])}}}")
    lines.append(f"set core_area {{{' '.join(f'{v:g}' for v in plan['core'])}}}")
    lines.append(f"set macro_halo {settings['macros']['halo']:g}")
    lines.append("set macro_places {")
    for macro in plan["macros"]:
        lines.append(f"    {{{{{macro['name']}}} {macro['x']:g} {macro['y']:g} {macro['orient']}}}")
    lines.append("}")
    lines.append("set blockages {")
    for blockage in plan["blockages"]:
        lines.append(f"    {{{blockage['kind']} {' '.join(f'{v:g}' for v in blockage['box'])}}}")
    lines.append("}")
    lines.append("set regions {")
    for region in plan["regions"]:
        units = " ".join(f"{{{unit}}}" for unit in region["units"])
        lines.append(f"    {{{region['name']} {{{units}}} {' '.join(f'{v:g}' for v in region['box'])}}}")
    lines.append("}")
    lines.append(f"set ring_kept_box {{{' '.join(f'{v:g}' for v in plan['ring_kept'])}}}")
    low, high = settings["layers"]["routing"]
    lines.append(f"set routing_layers {low}-{high}")
    swap = " ".join(f"{old} {new}" for old, new in settings["scan"]["swap"].items())
    lines.append(f"set scan_swap {{{swap}}}")
    lines.append(f"set scan_domains {{{' '.join(settings['scan']['domains'])}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = load_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    site_width, row_height = site_of(args.lef)
    instances, ports = read_netlist(args.netlist)
    standard, scan_growth, macros = cell_areas(instances, sizes, settings["scan"]["swap"])
    macro_area = sum(sizes[master][0] * sizes[master][1] for _, master in macros)
    placed = (standard + scan_growth) * (1 + settings["outline"]["growth"])
    core_area = (placed + macro_area) / settings["outline"]["utilization"]
    if "frozen_core" in settings["outline"]:
        core_width, core_height = settings["outline"]["frozen_core"]
    else:
        core_width, core_height = outline(core_area, settings, site_width, row_height)
    plan = place(settings, macros, sizes, core_width, core_height, row_height, site_width)

    plan["areas"] = {
        "synthesized_cells_um2": round(standard, 1),
        "scan_growth_um2": round(scan_growth, 1),
        "placed_estimate_um2": round(placed, 1),
        "macros_um2": round(macro_area, 1),
        "core_um2": round(core_width * core_height, 1),
        "utilization": round((placed + macro_area) / (core_width * core_height), 4),
    }
    plan["ports"] = {name: list(value) for name, value in ports.items()}
    Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")
    write_tcl(args.tcl, plan, settings)
    die = plan["die"]
    print(f"outline {die[2]:.2f} x {die[3]:.2f} um, core {core_width:.2f} x {core_height:.2f} um, "
          f"{plan['lanes']} lanes, cells {standard:.0f} + scan {scan_growth:.0f} um2, "
          f"estimate {placed:.0f} um2, macros {macro_area:.0f} um2, utilization {plan['areas']['utilization']:.3f}")


if __name__ == "__main__":
    main()
