#!/usr/bin/env python3
"""Cell count and area of each top-level unit of a flat netlist, by instance-name prefix."""

import argparse
import re
from collections import Counter, defaultdict
from pathlib import Path

from design_data import read_lef_sizes, read_netlist, unit_of

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances, _ = read_netlist(args.netlist)
    cells = Counter()
    registers = Counter()
    area = defaultdict(float)
    macros = Counter()
    for name, master in instances:
        if master not in sizes:
            raise SystemExit(f"no LEF for {master} ({name})")
        width, height, kind = sizes[master]
        unit = unit_of(name)
        if kind == "BLOCK":
            macros[unit] += 1
            continue
        cells[unit] += 1
        area[unit] += width * height
        if SEQUENTIAL.match(master):
            registers[unit] += 1

    def lane_key(unit):
        match = re.match(r"g_lane\[(\d+)\]", unit)
        return (1, int(match.group(1)), unit) if match else (0 if unit != "top" else 2, 0, unit)

    lines = [f"{'unit':<22} {'cells':>8} {'registers':>10} {'area um2':>12} {'macros':>7}"]
    for unit in sorted(set(cells) | set(macros), key=lane_key):
        lines.append(f"{unit:<22} {cells[unit]:>8} {registers[unit]:>10} {area[unit]:>12.0f} {macros[unit]:>7}")
    lines.append(f"{'total':<22} {sum(cells.values()):>8} {sum(registers.values()):>10} "
                 f"{sum(area.values()):>12.0f} {sum(macros.values()):>7}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
