"""Supply grid figures from sign-off's static drop analysis, scaled from the workload's power to a margin above it."""

import argparse
import csv
import math
import sys
import tomllib
from pathlib import Path

from layout_data import ReadError, Supplies

# Database units, 1000 to the um
TOLERANCE = 5
BUCKET = 10000
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                   "Node1 Y location", "Current"]


class Index:
    """Rectangles by layer in square buckets, for point lookups."""

    def __init__(self):
        self.buckets = {}
        self.items = []

    def add(self, layer, box, item):
        self.items.append((layer, box, item))
        number = len(self.items) - 1
        for bx in range((box[0] - TOLERANCE) // BUCKET, (box[2] + TOLERANCE) // BUCKET + 1):
            for by in range((box[1] - TOLERANCE) // BUCKET, (box[3] + TOLERANCE) // BUCKET + 1):
                self.buckets.setdefault((layer, bx, by), []).append(number)

    def holding(self, layer, *points):
        x, y = points[0]
        found = []
        for number in self.buckets.get((layer, x // BUCKET, y // BUCKET), []):
            _, box, item = self.items[number]
            if all(box[0] - TOLERANCE <= px <= box[2] + TOLERANCE and box[1] - TOLERANCE <= py <= box[3] + TOLERANCE
                   for px, py in points):
                found.append((box, item))
        return found


# Furthest a via node may lie from the centre of its array, in database units
NEAR_VIA = 5000

def read_rows(path, columns):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != columns:
            raise ReadError(f"{path}: columns {header}, expected {columns}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise ReadError(f"{path}:{number}: {len(row)} fields")
            yield number, row


def database_units(microns):
    return round(float(microns) * 1000)


def analyse(rail, folder, supplies, sources, scale, volts):
    """Worst drop, instance count, taps with their current, densest place of each layer, unmatched segments and
    segment count of one rail."""
    voltage_path = Path(folder) / f"{rail}.voltage.csv"
    current_path = Path(folder) / f"{rail}.current.csv"
    power = supplies.use.get(rail) == "POWER"
    if supplies.use.get(rail) not in ("POWER", "GROUND"):
        raise ReadError(f"{rail} is no supply net of the DEF")

    # Drop at the instances' supply pins
    worst = None
    count = 0
    for number, row in read_rows(voltage_path, VOLTAGE_COLUMNS):
        try:
            value = float(row[5])
        except ValueError:
            raise ReadError(f"{voltage_path}:{number}: voltage '{row[5]}'") from None
        if math.isnan(value):
            raise ReadError(f"{voltage_path}:{number}: no voltage")
        drop = (volts - value) if power else value
        count += 1
        if worst is None or drop > worst[0]:
            worst = (drop, row[0], row[3], row[4])
    if not count:
        raise ReadError(f"{voltage_path}: no instance")

    # Shapes of the rail: special wires, via pads, pins and the macros' supply pins
    shapes = Index()
    for layer, box in supplies.wires.get(rail, []) + supplies.pins.get(rail, []) + supplies.macro_shapes(rail):
        shapes.add(layer, box, None)
    vias = Index()
    for number, via in enumerate(supplies.vias.get(rail, [])):
        shapes.add(via["bottom"], via["box"], None)
        shapes.add(via["top"], via["box"], None)
        vias.add(via["bottom"], via["box"], number)
        vias.add(via["top"], via["box"], number)

    # Taps: the pin under each source point, and the nodes on it
    taps = []
    for layer, x, y in sources:
        point = (database_units(x), database_units(y))
        under = [box for pin_layer, box in supplies.pins.get(rail, [])
                 if pin_layer == layer and box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]]
        if not under:
            raise ReadError(f"the source {layer} ({x}, {y}) of {rail} lies on no pin of {rail}")
        taps.append({"layer": layer, "point": (x, y), "box": under[0], "amperes": 0.0})

    def tap_of(layer, point):
        for number, tap in enumerate(taps):
            box = tap["box"]
            if layer == tap["layer"] and box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE \
                    and box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE:
                return number
        return None

    # Drop and currents grow in proportion to the load, so each figure is scaled. Metal layers are judged in mA
    # per um of width, cut layers in mA per cut, with a via array's current split evenly among its cuts.
    densest = {}
    via_amperes = {}
    unmatched = []
    segments = 0
    links = 0
    narrowest = {}
    for layer, box in supplies.wires.get(rail, []):
        width = min(box[2] - box[0], box[3] - box[1]) / 1000
        narrowest[layer] = min(width, narrowest.get(layer, width))
    for number, row in read_rows(current_path, CURRENT_COLUMNS):
        try:
            first = (row[0], (database_units(row[1]), database_units(row[2])))
            second = (row[3], (database_units(row[4]), database_units(row[5])))
            amperes = float(row[6])
        except ValueError:
            raise ReadError(f"{current_path}:{number}: cannot read {row}") from None
        segments += 1
        ends = [tap_of(*first), tap_of(*second)]
        if ends[0] != ends[1]:
            for end in ends:
                if end is not None:
                    taps[end]["amperes"] += amperes
        if first[0] == second[0]:
            if first[1] == second[1]:
                continue
            along_x = first[1][1] == second[1][1]
            if not along_x and first[1][0] != second[1][0]:
                # A slanted segment inside one wire is judged along its longer side, at that wire's width.
                holders = shapes.holding(first[0], first[1], second[1])
                if holders:
                    along_x = abs(second[1][0] - first[1][0]) >= abs(second[1][1] - first[1][1])
                    width = max((box[3] - box[1]) if along_x else (box[2] - box[0]) for box, _ in holders) / 1000
                    density = amperes * 1000 * scale / width
                    if first[0] not in densest or density > densest[first[0]][0]:
                        densest[first[0]] = (density, f"{row[1]},{row[2]} to {row[4]},{row[5]}, slanted, "
                                                      f"{width:g} um wide")
                    continue
                # One outside any wire links a cell's supply pin to its rail, inside the cell, where the DEF holds
                # no shape. It is judged at the narrowest width of its layer in the rail, which errs on the high
                # side.
                if first[0] not in narrowest:
                    raise ReadError(f"{current_path}:{number}: a slanted segment on {first[0]}, which has no wire")
                links += 1
                density = amperes * 1000 * scale / narrowest[first[0]]
                if first[0] not in densest or density > densest[first[0]][0]:
                    densest[first[0]] = (density, f"{row[1]},{row[2]} to {row[4]},{row[5]}, a cell link taken "
                                                  f"as {narrowest[first[0]]:g} um wide")
                continue
            holders = shapes.holding(first[0], first[1], second[1])
            if not holders and first[0] in narrowest:
                # A straight piece of a cell's own rail or pin, which the DEF does not hold, judged as a link
                links += 1
                density = amperes * 1000 * scale / narrowest[first[0]]
                if first[0] not in densest or density > densest[first[0]][0]:
                    densest[first[0]] = (density, f"{row[1]},{row[2]} to {row[4]},{row[5]}, a cell link taken "
                                                  f"as {narrowest[first[0]]:g} um wide")
                continue
            if not holders:
                unmatched.append(f"{first[0]} {row[1]},{row[2]} to {row[4]},{row[5]}")
                continue
            width = max((box[3] - box[1]) if along_x else (box[2] - box[0]) for box, _ in holders) / 1000
            density = amperes * 1000 * scale / width
            if first[0] not in densest or density > densest[first[0]][0]:
                densest[first[0]] = (density, f"{row[1]},{row[2]} to {row[4]},{row[5]}, {width:g} um wide")
        else:
            found = vias.holding(first[0], first[1]) + vias.holding(second[0], second[1])
            layers = {first[0], second[0]}
            found = [item for box, item in found
                     if {supplies.vias[rail][item]["bottom"], supplies.vias[rail][item]["top"]} == layers]
            if not found:
                # The analyser may join a via's nodes a few um off its array: take the nearest via of the pair.
                near = [(max(abs(point[0] - (via["box"][0] + via["box"][2]) / 2),
                             abs(point[1] - (via["box"][1] + via["box"][3]) / 2)), item)
                        for item, via in enumerate(supplies.vias.get(rail, []))
                        if {via["bottom"], via["top"]} == layers for point in (first[1], second[1])]
                near = [entry for entry in near if entry[0] <= NEAR_VIA]
                found = [min(near)[1]] if near else []
            if not found:
                unmatched.append(f"{first[0]} to {second[0]} at {row[1]},{row[2]}")
                continue
            via_amperes[found[0]] = via_amperes.get(found[0], 0.0) + amperes
    if not segments:
        raise ReadError(f"{current_path}: no segment")
    for number, amperes in via_amperes.items():
        via = supplies.vias[rail][number]
        cut = supplies.cut_between(via["bottom"], via["top"])
        density = amperes * 1000 * scale / via["cuts"]
        if cut not in densest or density > densest[cut][0]:
            box = via["box"]
            densest[cut] = (density, f"{via['name']} at {(box[0] + box[2]) / 2000:g},{(box[1] + box[3]) / 2000:g}, "
                                     f"{via['cuts']} cuts")
    return worst, count, taps, densest, unmatched, segments, links


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder, with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF that sign-off read")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--settings", required=True, help="floorplan settings with the [grid] table")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--report", help="the figures as a file too")
    args = parser.parse_args()

    lines = []
    faults = []
    try:
        grid = tomllib.loads(Path(args.settings).read_text())["grid"]
        config = tomllib.loads(Path(args.config).read_text())
        sources = config.get("power", {}).get("sources", {})
        if not sources:
            raise ReadError(f"{args.config} has no [power] sources")
        supplies = Supplies(args.def_path, args.tech_lef, args.macro_lef)
        volts = grid["supply_volts"]
        share = grid["current_limit_share"]
        rail_share = share * grid.get("rail_target", 1.0)
        drop_limit = 100 * grid["drop_fraction"]
        tap_limit = grid["tap_cuts"] * share * supplies.limit("TopVia2")
        results = {rail: analyse(rail, args.ir, supplies, points, args.scale, volts)
                   for rail, points in sources.items()}
    except (ReadError, OSError, KeyError, StopIteration) as error:
        print(f"power grid: cannot read: {error}")
        return 2

    lines.append(f"figures at {args.scale:g} times the workload's power, supply {volts:g} V")
    for rail, (worst, count, taps, densest, unmatched, segments, links) in results.items():
        drop, instance, x, y = worst
        percent = 100 * drop * args.scale / volts
        lines.append(f"{rail}: worst drop {1000 * drop * args.scale:.2f} mV, {percent:.3f}% (limit {drop_limit:g}%), "
                     f"at {instance.replace(chr(92), '')} ({x}, {y}), over {count} supply pins and {segments} segments, "
                     f"{links} of them cell links")
        if percent > drop_limit:
            faults.append(f"{rail} drops {percent:.3f}% of the supply, over {drop_limit:g}%")
        for tap in taps:
            milliamperes = 1000 * tap["amperes"] * args.scale
            lines.append(f"  tap {tap['layer']} ({tap['point'][0]}, {tap['point'][1]}): {milliamperes:.2f} mA "
                         f"(limit {tap_limit:g} mA)")
            if milliamperes > tap_limit:
                faults.append(f"{rail} tap at ({tap['point'][0]}, {tap['point'][1]}) carries {milliamperes:.2f} mA")
        total = 1000 * args.scale * sum(tap["amperes"] for tap in taps)
        lines.append(f"  all taps: {total:.2f} mA")
        for layer in supplies.order:
            if layer not in densest:
                continue
            density, where = densest[layer]
            limit = supplies.limit(layer)
            if limit is None:
                faults.append(f"{layer} has no DCCURRENTDENSITY in the technology LEF")
                continue
            unit = "mA/cut" if any(entry["name"] == layer and entry["type"] == "CUT" for entry in supplies.layers) \
                else "mA/um"
            limit *= rail_share if layer == "Metal1" else share
            lines.append(f"  {layer:10} {density:8.4f} {unit} (limit {limit:.3f}) at {where}")
            if density > limit:
                faults.append(f"{rail} {layer} carries {density:.4f} {unit}, over {limit:.3f}")
        if unmatched:
            faults.append(f"{rail}: {len(unmatched)} segments lie on no shape of the DEF, such as {unmatched[0]}")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append(f"power grid: {'FAIL' if faults else 'PASS'}")
    print("\n".join(lines))
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
