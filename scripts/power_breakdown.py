#!/usr/bin/env python3
"""Sign-off's per-instance power split by unit and by kind of cell, with the registers whose clock toggles in the
power window while their value holds."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
from design_data import unit_of  # noqa: E402
from check_spares import Design, Unreadable  # noqa: E402
from drop_map import EMPTY, colour, die_size, write_png  # noqa: E402

KINDS = ["macro", "clock buffer", "clock gate", "register", "combinational", "delay cell", "spare", "physical"]
PHYSICAL = re.compile(r"^(FILLER|TAP|ANTENNA|PHY|DECAP)")
CLOCK_BUFFER = re.compile(r"^(clkbuf|clkload|clock_)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
REGISTER_SUFFIX = re.compile(r"\$_\w+$")
BIT_INDEX = re.compile(r"\[\d+\]$")
# Microns a pixel of the map, and the share of pixels above the top of its colour scale
PIXEL = 10.0
CLIPPED = 0.01
# A register counts as mostly holding when its output moves on fewer than one clock in this many.
MOSTLY = 16


def read_instances(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise Unreadable(f"{path} has no instance table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{path}:{number}: {line!r}")
        rows.append((fields[0], fields[1], *(float(value) for value in fields[2:])))
    return rows


def read_activity(path):
    """Pin name to transitions per second, for the pins that the run annotated."""
    rates = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: {line!r}")
        rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def kind_of(name, cell, design, spare_prefix):
    if PHYSICAL.match(name):
        return "physical"
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if name.startswith(spare_prefix):
        return "spare"
    if CLOCK_GATE.match(cell):
        return "clock gate"
    if "." not in name and CLOCK_BUFFER.match(name):
        return "clock buffer"
    if design.is_register(cell):
        return "register"
    if DELAY_CELL.match(cell):
        return "delay cell"
    return "combinational"


class Units:
    """Unit of each cell: its path, or for a cell that the layout added at the top, the units that it drives."""

    def __init__(self, design, spare_prefix):
        self.design = design
        self.spare_prefix = spare_prefix
        self.memo = {}

    def of(self, name):
        if "." in name:
            unit = unit_of(name)
            return unit.split(".")[0] if unit.startswith("g_lane[") else unit
        return self._reached(name)

    def _reached(self, name):
        # Trees of added buffers are walked without recursion, leaves first.
        stack = [name]
        while stack:
            cell = stack[-1]
            if cell in self.memo:
                stack.pop()
                continue
            pending = []
            units = set()
            for net in self._driven(cell):
                for load, _ in self.design.loads(net):
                    if load == "PIN":
                        units.add("ports")
                    elif load.startswith(self.spare_prefix):
                        units.add("spares")
                    elif "." in load:
                        units.add(self.of(load))
                    elif load in self.memo:
                        units |= self.memo[load]
                    else:
                        pending.append(load)
            if pending:
                stack.extend(pending)
                # A loop of added cells cannot occur, but would stop here rather than spin.
                if len(stack) > len(self.design.components) + 1:
                    raise Unreadable(f"loop of added cells at {cell}")
                continue
            self.memo[cell] = units or {"unloaded"}
            stack.pop()
        units = self.memo[name]
        return next(iter(units)) if len(units) == 1 else "shared"

    def _driven(self, cell):
        master = self.design.components[cell]["master"]
        return [self.design.net_of[(cell, pin)] for pin in self.design.signal_pins(master, "OUTPUT")
                if (cell, pin) in self.design.net_of]


def register_name(name):
    return BIT_INDEX.sub("", REGISTER_SUFFIX.sub("", name))


def unit_order(unit):
    lane = re.match(r"g_lane\[(\d+)\]", unit)
    return (1, int(lane.group(1)), "") if lane else (0 if unit.startswith("u_") else 2, 0, unit)


def table(rows, header):
    widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                       for i, (cell, width) in enumerate(zip(row, widths))) for row in [header, *rows]]
    rule = "  ".join("-" * width for width in widths)
    return "\n".join([lines[0], rule, *lines[1:]])


def power_map(path, design, instances, die, top_density=None):
    """A PNG of power density, each cell's power at its place and each macro's spread over its outline."""
    width, height = die
    columns = int(width / PIXEL) + 1
    rows = int(height / PIXEL) + 1
    tiles = [[0.0] * columns for _ in range(rows)]
    for name, _, _, _, _, total in instances:
        box = design.box(name)
        if box is None or total == 0:
            continue
        low_x, low_y, high_x, high_y = box
        cells = [(row, column)
                 for row in range(int((height - high_y) / PIXEL), int((height - low_y) / PIXEL) + 1)
                 for column in range(int(low_x / PIXEL), int(high_x / PIXEL) + 1)
                 if 0 <= row < rows and 0 <= column < columns]
        for row, column in cells:
            tiles[row][column] += total / len(cells)
    ranked = sorted(value for line in tiles for value in line if value > 0)
    top = ranked[int(len(ranked) * (1 - CLIPPED))] if top_density is None else top_density / 1e9 * PIXEL * PIXEL
    pixels = [[EMPTY if value == 0 else colour(min(1.0, value / top)) for value in line] for line in tiles]
    write_png(path, pixels)
    return top * 1e3 / (PIXEL * PIXEL) * 1e6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="a sign-off run's folder")
    parser.add_argument("--report", help="the run's report, if not its own report.json")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--registers", type=int, default=40, help="held register groups listed")
    parser.add_argument("--out", required=True)
    parser.add_argument("--json")
    parser.add_argument("--map", help="PNG of power density")
    parser.add_argument("--map-top", type=float, help="mW/mm2 at the top of the map's colour scale")
    args = parser.parse_args()

    run = Path(args.run)
    try:
        report = json.loads(Path(args.report or run / "report.json").read_text())
        total_mw = report["checks"]["power"]["figures"]["power_mw"]["value"]
        instances = read_instances(run / "power" / "instances.tsv")
        rates = read_activity(run / "activity" / "activity.tcl")
        design = Design(args.def_path, args.lef)
    except (OSError, KeyError, Unreadable) as error:
        print(f"FAIL power breakdown: {error}")
        return 1

    units = Units(design, args.spare_prefix)
    by_unit = defaultdict(lambda: defaultdict(float))
    groups = defaultdict(lambda: {"bits": 0, "held": 0, "mostly": 0, "held_w": 0.0, "mostly_w": 0.0, "all_w": 0.0})
    missing = []
    core_rate = rates.get("core_clk")
    for name, cell, _, _, _, total in instances:
        if name not in design.components:
            missing.append(name)
            continue
        kind = kind_of(name, cell, design, args.spare_prefix)
        unit = "spares" if kind == "spare" else "physical" if kind == "physical" else units.of(name)
        by_unit[unit][kind] += total
        if kind != "register":
            continue
        clock = rates.get(f"{name}.CLK")
        output = rates.get(f"{name}.Q", rates.get(f"{name}.Q_N"))
        if clock is None or output is None:
            missing.append(f"{name} (activity)")
            continue
        group = groups[(unit, register_name(name))]
        group["bits"] += 1
        group["all_w"] += total
        group["clock"] = max(group.get("clock", 0.0), clock)
        if clock > 0 and output == 0:
            group["held"] += 1
            group["held_w"] += total
        elif clock > 0 and output < clock / MOSTLY:
            group["mostly"] += 1
            group["mostly_w"] += total
    if missing:
        print(f"FAIL power breakdown: {len(missing)} instances not in the DEF or the activity, such as {missing[:3]}")
        return 1

    summed_mw = sum(sum(kinds.values()) for kinds in by_unit.values()) * 1e3
    if abs(summed_mw - total_mw) > 1e-3 * total_mw:
        print(f"FAIL power breakdown: the instances sum to {summed_mw:.3f} mW, the run gives {total_mw:.3f} mW")
        return 1

    # Unit by kind
    kinds = [kind for kind in KINDS if any(by_unit[unit][kind] for unit in by_unit)]
    order = sorted(by_unit, key=unit_order)
    rows = [[unit, *(f"{by_unit[unit][kind] * 1e3:.3f}" for kind in kinds),
             f"{sum(by_unit[unit].values()) * 1e3:.3f}"] for unit in order]
    totals = {kind: sum(by_unit[unit][kind] for unit in by_unit) * 1e3 for kind in kinds}
    rows.append(["total", *(f"{totals[kind]:.3f}" for kind in kinds), f"{summed_mw:.3f}"])
    text = [f"power breakdown of {run}: {summed_mw:.3f} mW (the run gives {total_mw:.3f} mW)", "",
            "mW by unit and kind", table(rows, ["unit", *kinds, "total"]), ""]

    # Registers that hold
    held_w = sum(group["held_w"] for group in groups.values())
    mostly_w = sum(group["mostly_w"] for group in groups.values())
    held_bits = sum(group["held"] for group in groups.values())
    mostly_bits = sum(group["mostly"] for group in groups.values())
    bits = sum(group["bits"] for group in groups.values())
    text.append(f"registers: {bits} bits, {held_bits} clocked but never changing in the window ({held_w * 1e3:.3f} mW), "
                f"{mostly_bits} changing on fewer than 1 clock in {MOSTLY} ({mostly_w * 1e3:.3f} mW)")
    ranked = sorted(groups.items(), key=lambda item: -(item[1]["held_w"] + item[1]["mostly_w"]))
    rows = []
    for (unit, register), group in ranked[:args.registers]:
        if not group["held"] and not group["mostly"]:
            break
        rows.append([f"{register}", group["bits"], group["held"], group["mostly"], f"{group['clock'] / 2e6:.1f}",
                     f"{group['held_w'] * 1e3:.4f}", f"{(group['held_w'] + group['mostly_w']) * 1e3:.4f}"])
    text.append(table(rows, ["register", "bits", "held", "mostly", "clock MHz", "held mW", "with mostly mW"]))
    if core_rate:
        text.append(f"core clock in the window: {core_rate / 2e6:.1f} MHz of transitions halved")
    if args.map:
        top = power_map(args.map, design, instances, die_size(args.def_path), args.map_top)
        scale = "as given" if args.map_top else f"the densest {CLIPPED:.0%}"
        text.append(f"map: {args.map}, {PIXEL:g} um pixels, red from {top:.0f} mW/mm2 ({scale})")
    Path(args.out).write_text("\n".join(text) + "\n")
    print("\n".join(text[:4 + len(order) + 3]))
    if args.json:
        Path(args.json).write_text(json.dumps({
            "total_mw": summed_mw,
            "by_unit": {unit: {kind: value * 1e3 for kind, value in by_unit[unit].items()} for unit in order},
            "by_kind": totals,
            "registers": [{"unit": unit, "register": register, **group} for (unit, register), group in ranked],
        }, indent=1))
    print(f"PASS power breakdown: {len(instances)} instances, {summed_mw:.3f} mW, {held_bits} held register bits "
          f"({held_w * 1e3:.3f} mW), written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
