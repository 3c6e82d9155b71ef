#!/usr/bin/env python3
"""Spare-cell settings for the spare stage, and the clusters' sites from the geometry that the stage queries."""

import argparse
import math
import sys
from pathlib import Path

from design_data import load_settings


class SiteError(Exception):
    pass


def tcl_list(items):
    return " ".join(f"{{{item}}}" if " " in str(item) or not str(item) else str(item) for item in items)


def write_settings(settings, settings_path, tcl_path):
    kinds = settings["cluster"]["kinds"]
    ties = settings["ties"]
    revision = settings["revision"]
    masters = [kind["cell"] for kind in kinds.values()] + [ties["low"], ties["high"]]
    lines = [f"# Written by flow/spares.py from {settings_path}; do not edit",
             f"set spare_settings {settings_path}",
             f"set spare_masters {{{tcl_list(dict.fromkeys(masters))}}}",
             f"set spare_revision_cells {{{tcl_list(revision['value'] + revision['other'])}}}"]
    Path(tcl_path).write_text("\n".join(lines) + "\n")


class Geometry:
    """What the stage found in the database, in database units."""

    def __init__(self, path):
        self.units = None
        self.core = None
        self.site = None
        self.halo = None
        self.rows = []
        self.blockages = []
        self.macros = []
        self.taps = []
        self.regions = []
        self.widths = {}
        self.pins = {}
        self.registers = []
        self.revision = {}
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            try:
                self._line(words)
            except (ValueError, IndexError) as error:
                raise SiteError(f"{path}:{number}: cannot read '{line}' ({error})")
        for name, value in (("units", self.units), ("core", self.core), ("site", self.site), ("halo", self.halo)):
            if value is None:
                raise SiteError(f"{path}: no {name} line")
        if not self.rows:
            raise SiteError(f"{path}: no rows")

    def _line(self, words):
        kind, values = words[0], words[1:]
        if kind == "units":
            self.units = int(values[0])
        elif kind == "core":
            self.core = box(values)
        elif kind == "site":
            self.site = (int(values[0]), int(values[1]))
        elif kind == "halo":
            self.halo = int(values[0])
        elif kind == "row":
            self.rows.append((*box(values[:4]), values[4]))
        elif kind == "blockage":
            if values[0] not in ("hard", "soft"):
                raise ValueError("blockage kind")
            self.blockages.append((values[0], box(values[1:5])))
        elif kind == "macro":
            self.macros.append(box(values))
        elif kind == "tap":
            self.taps.append(box(values))
        elif kind == "region":
            self.regions.append((values[0], box(values[1:5])))
        elif kind == "master":
            self.widths[values[0]] = int(values[1])
        elif kind == "pin":
            if values[2] not in ("INPUT", "OUTPUT", "INOUT"):
                raise ValueError("pin direction")
            self.pins.setdefault(values[0], []).append((values[1], values[2]))
        elif kind == "register":
            self.registers.append((values[0], int(values[1]), int(values[2]), values[3] if len(values) > 3 else ""))
        elif kind == "revision":
            self.revision[values[0]] = values[1]
        else:
            raise ValueError(f"unknown line kind {kind}")


def box(values):
    x1, y1, x2, y2 = (int(value) for value in values)
    if x2 < x1 or y2 < y1:
        raise ValueError("box corners out of order")
    return (x1, y1, x2, y2)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(area, margin):
    return (area[0] - margin, area[1] - margin, area[2] + margin, area[3] + margin)


def centre(area):
    return ((area[0] + area[2]) / 2, (area[1] + area[3]) / 2)


class Floor:
    """Rows and keep-outs: where a block of cells spanning whole rows may go."""

    def __init__(self, geometry, settings):
        self.geometry = geometry
        units = geometry.units
        keepouts = settings["keepouts"]
        self.site_width, self.row_height = geometry.site
        self.pieces = {}
        self.orient = {}
        for x1, y1, x2, y2, orient in geometry.rows:
            self.pieces.setdefault(y1, []).append((x1, x2))
            if self.orient.setdefault(y1, orient) != orient:
                raise SiteError(f"rows at y {y1} differ in orientation")
        self.ys = sorted(self.pieces)
        core = geometry.core
        soft = [area for kind, area in geometry.blockages if kind == "soft"]
        if not soft:
            raise SiteError("no soft blockage marks the clock spine")
        spine_margin = round(keepouts["spine_margin"] * units)
        self.spine = (min(area[0] for area in soft) - spine_margin, core[1],
                      max(area[2] for area in soft) + spine_margin, core[3])
        blockage_margin = round(keepouts["blockage_margin"] * units)
        tap_margin = round(keepouts["tap_margin"] * units)
        if not geometry.taps:
            raise SiteError("no tap pads")
        self.keepouts = ([("blockage", grow(area, blockage_margin)) for _, area in geometry.blockages]
                         + [("macro", grow(area, geometry.halo)) for area in geometry.macros]
                         + [("spine", self.spine)]
                         + [("tap", grow(area, tap_margin)) for area in geometry.taps])

    def snap(self, x):
        origin = self.geometry.core[0]
        return origin + math.ceil((x - origin) / self.site_width) * self.site_width

    def fits(self, x, row, width, rows, taken=()):
        """The box of a block whose lower left corner is at x on row index row, or None where it does not fit."""
        if row < 0 or row + rows > len(self.ys):
            return None
        for index in range(row, row + rows):
            y = self.ys[index]
            if index > row and y != self.ys[index - 1] + self.row_height:
                return None
            if not any(x1 <= x and x + width <= x2 for x1, x2 in self.pieces[y]):
                return None
        area = (x, self.ys[row], x + width, self.ys[row + rows - 1] + self.row_height)
        if any(overlaps(area, keepout) for _, keepout in self.keepouts):
            return None
        if any(overlaps(area, other) for other in taken):
            return None
        return area


def cluster_cells(settings, geometry):
    """A cluster's cells with their pins' nets and their row, and the width of the widest row."""
    kinds = settings["cluster"]["kinds"]
    ties = settings["ties"]
    cells = []
    low = []
    high = []
    for kind, spec in kinds.items():
        master = spec["cell"]
        if master not in geometry.widths:
            raise SiteError(f"no width for {master}")
        for number in range(spec["count"]):
            name = f"{kind}_{number}"
            pins = {}
            if not spec.get("open", False):
                for pin, direction in geometry.pins.get(master, []):
                    if direction != "INPUT":
                        continue
                    if pin in ties["clock_pins"] and not spec.get("unclocked", False):
                        pins[pin] = "clock"
                    elif pin in ties["high_pins"]:
                        high.append((name, pin))
                    else:
                        low.append((name, pin))
            cells.append({"name": name, "kind": kind, "master": master, "pins": pins})
    loads = ties["loads_per_tie"]
    for polarity, tied in (("low", low), ("high", high)):
        count = max(1, math.ceil(len(tied) / loads))
        master = ties[polarity]
        if master not in geometry.widths:
            raise SiteError(f"no width for {master}")
        kind = master.replace("sg13g2_", "")
        for number in range(count):
            net = f"tie_{polarity}_{number}"
            cells.append({"name": f"{kind}_{number}", "kind": kind, "master": master, "pins": {},
                          "drives": net})
            for cell_name, pin in tied[number * len(tied) // count:(number + 1) * len(tied) // count]:
                next(cell for cell in cells if cell["name"] == cell_name)["pins"][pin] = net

    # Widest cells first, each to the row with the least width so far
    rows = settings["cluster"]["rows"]
    filled = [0] * rows
    for cell in sorted(cells, key=lambda cell: -geometry.widths[cell["master"]]):
        row = filled.index(min(filled))
        cell["row"] = row
        filled[row] += geometry.widths[cell["master"]]
    return cells, max(filled)


def sample_points(floor, settings, areas=None):
    """Points along the rows, within the given areas where there are any."""
    units = floor.geometry.units
    siting = settings["siting"]
    step = round(siting["sample_step"] * units)
    samples = []
    for index, y in enumerate(floor.ys):
        if index % siting["sample_rows"] != siting["sample_rows"] // 2:
            continue
        middle = y + floor.row_height / 2
        for x1, x2 in floor.pieces[y]:
            x = x1 + step // 2
            while x < x2:
                if areas is None or any(a[0] <= x <= a[2] and a[1] <= middle <= a[3] for a in areas):
                    samples.append((x, middle))
                x += step
    return samples


def lattice(area, radius):
    """Centres of the fewest equal cells of a box whose half diagonals are within the radius."""
    width, height = area[2] - area[0], area[3] - area[1]
    best = None
    for rows in range(1, 64):
        half = height / (2 * rows)
        if half >= radius:
            continue
        columns = max(1, math.ceil(width / (2 * math.sqrt(radius ** 2 - half ** 2))))
        if best is None or columns * rows < best[0] * best[1]:
            best = (columns, rows)
    columns, rows = best
    return [(area[0] + (column + 0.5) * width / columns, area[1] + (row + 0.5) * height / rows)
            for row in range(rows) for column in range(columns)]


def choose_sites(floor, settings, width, samples):
    """Sites whose circles of the reach, less the margin, cover every sample point: a lattice over each region,
    each point moved to the nearest site that fits, then sites for what these leave open, and last the sites
    that others cover entirely dropped."""
    geometry = floor.geometry
    units = geometry.units
    siting = settings["siting"]
    rows = settings["cluster"]["rows"]
    radius = (siting["reach"] - siting["margin"]) * units

    candidates = []
    core = geometry.core
    step = round(siting["site_step"] * units)
    for row in range(0, len(floor.ys) - rows + 1, siting["site_rows"]):
        x = floor.snap(core[0])
        while x + width <= core[2]:
            area = floor.fits(x, row, width, rows)
            if area:
                candidates.append((area, centre(area)))
            x = floor.snap(x + step)
    if not candidates:
        raise SiteError("no candidate site fits the rows")

    # Samples in bins of the radius, so that each candidate looks at its own bin and the eight around it
    bins = {}
    for number, (x, y) in enumerate(samples):
        bins.setdefault((int(x // radius), int(y // radius)), []).append(number)
    cover = []
    covering = [[] for _ in samples]
    for number, (_, (cx, cy)) in enumerate(candidates):
        found = []
        bin_x, bin_y = int(cx // radius), int(cy // radius)
        for near_x in (bin_x - 1, bin_x, bin_x + 1):
            for near_y in (bin_y - 1, bin_y, bin_y + 1):
                for sample in bins.get((near_x, near_y), ()):
                    x, y = samples[sample]
                    if (x - cx) ** 2 + (y - cy) ** 2 <= radius ** 2:
                        found.append(sample)
                        covering[sample].append(number)
        cover.append(found)

    gain = [len(found) for found in cover]
    covered = [False] * len(samples)
    left = len(samples)
    chosen = []

    def take(best):
        nonlocal left
        chosen.append(best)
        for sample in cover[best]:
            if not covered[sample]:
                covered[sample] = True
                left -= 1
                for number in covering[sample]:
                    gain[number] -= 1

    for _, area in geometry.regions:
        for x, y in lattice(area, radius):
            best = min(range(len(candidates)),
                       key=lambda number: ((candidates[number][1][0] - x) ** 2 + (candidates[number][1][1] - y) ** 2,
                                           number))
            if best not in chosen and gain[best] > 0:
                take(best)

    # What the lattices leave open: the candidate that covers most open samples, the lowest and westmost among
    # equals
    while left:
        best = max(range(len(candidates)), key=lambda number: (gain[number], -number))
        if gain[best] == 0:
            open_samples = [samples[number] for number in range(len(samples)) if not covered[number]]
            x, y = open_samples[0]
            raise SiteError(f"{len(open_samples)} sample points lie beyond every site, the first at "
                            f"({x / units:.1f}, {y / units:.1f})")
        take(best)

    # Sites whose samples all lie within others are dropped, the one with the fewest samples first.
    count = [0] * len(samples)
    for number in chosen:
        for sample in cover[number]:
            count[sample] += 1
    while True:
        spare = [number for number in chosen if all(count[sample] > 1 for sample in cover[number])]
        if not spare:
            break
        dropped = min(spare, key=lambda number: (len(cover[number]), number))
        chosen.remove(dropped)
        for sample in cover[dropped]:
            count[sample] -= 1
    sites = [candidates[number] for number in chosen]
    sites.sort(key=lambda site: (-site[0][1], site[0][0]))
    return sites, len(samples), len(candidates)


def site_clock(settings, geometry, point):
    """The clock that most registers within reach use, with the counts by clock."""
    reach = settings["siting"]["reach"] * geometry.units
    clocks = settings["siting"]["clocks"]
    counts = dict.fromkeys(clocks, 0)
    nearest = None
    for _, x, y, clock in geometry.registers:
        if clock not in counts:
            continue
        distance = math.hypot(x - point[0], y - point[1])
        if distance <= reach:
            counts[clock] += 1
        if nearest is None or distance < nearest[0]:
            nearest = (distance, clock)
    if nearest is None:
        raise SiteError("no register of the spare clocks in the trial placement")
    best = max(clocks, key=lambda clock: (counts[clock], -clocks.index(clock)))
    return (best if counts[best] else nearest[1]), counts


def region_of(geometry, point):
    for name, area in geometry.regions:
        if area[0] <= point[0] <= area[2] and area[1] <= point[1] <= area[3]:
            return name
    return "-"


def revision_place(floor, settings, geometry, taken):
    """Rows for the revision pairs, value cell west of its other polarity, nearest the ring node's registers."""
    revision = settings["revision"]
    ties = settings["ties"]
    pairs = list(zip(revision["value"], revision["other"]))
    missing = [name for pair in pairs for name in pair if name not in geometry.revision]
    if missing:
        raise SiteError(f"the netlist lacks the revision cells {', '.join(missing)}")
    for value, other in pairs:
        masters = {geometry.revision[value], geometry.revision[other]}
        if masters != {ties["low"], ties["high"]}:
            raise SiteError(f"{value} and {other} are not one tie cell of each polarity")
    width = max(geometry.widths[geometry.revision[value]] + geometry.widths[geometry.revision[other]]
                for value, other in pairs)
    near = [(x, y) for name, x, y, _ in geometry.registers if name.startswith(revision["near"])]
    if not near:
        raise SiteError(f"no register of {revision['near']} in the trial placement")
    target = (sum(x for x, _ in near) / len(near), sum(y for _, y in near) / len(near))

    spacing = round(settings["keepouts"]["spacing"] * geometry.units)
    blocked = [grow(area, spacing) for area in taken]
    reach = round(settings["siting"]["reach"] * geometry.units)
    tried = []
    for row, y in enumerate(floor.ys):
        if abs(y - target[1]) > reach:
            continue
        x = floor.snap(target[0] - reach)
        while x < target[0] + reach:
            tried.append((math.hypot(x + width / 2 - target[0], y - target[1]), x, row))
            x += floor.site_width
    for _, x, row in sorted(tried):
        area = floor.fits(x, row, width, len(pairs), blocked)
        if area:
            places = []
            for index, (value, other) in enumerate(pairs):
                y = floor.ys[row + index]
                orient = floor.orient[y]
                places.append((value, x, y, orient))
                places.append((other, x + geometry.widths[geometry.revision[value]], y, orient))
            return places, area, target
    raise SiteError("no room for the revision cells within reach of the ring node")


def write_sites(settings, geometry, tcl_path):
    floor = Floor(geometry, settings)
    cells, width = cluster_cells(settings, geometry)
    samples = sample_points(floor, settings)
    sites, sample_count, candidate_count = choose_sites(floor, settings, width, samples)
    clusters = []
    spare_cells = []
    nets = []
    for number, (area, point) in enumerate(sites):
        name = f"c{number:02d}"
        clock, counts = site_clock(settings, geometry, point)
        row = floor.ys.index(area[1])
        offsets = [0] * settings["cluster"]["rows"]
        for cell in cells:
            y = floor.ys[row + cell["row"]]
            x = area[0] + offsets[cell["row"]]
            offsets[cell["row"]] += geometry.widths[cell["master"]]
            pins = []
            for pin, net in sorted(cell["pins"].items()):
                pins += [pin, f"clock:{clock}" if net == "clock" else f"spare_{name}_{net}"]
            if "drives" in cell:
                output = next(pin for pin, direction in geometry.pins.get(cell["master"], []) if direction == "OUTPUT")
                pins += [output, f"spare_{name}_{cell['drives']}"]
                nets.append(f"spare_{name}_{cell['drives']}")
            touch = 0 if any(net == "clock" for net in cell["pins"].values()) else 1
            spare_cells.append(f"{{spare_{name}_{cell['kind']}_{cell['name'].rsplit('_', 1)[1]} {cell['master']} "
                               f"{x} {y} {floor.orient[y]} {touch} {{{' '.join(pins)}}}}}")
        count_text = " ".join(f"{clock_name} {value}" for clock_name, value in counts.items())
        clusters.append(f"{{{name} {round(point[0])} {round(point[1])} {region_of(geometry, point)} {clock} "
                        f"{len(cells)} {{{count_text}}}}}")
    places, area, target = revision_place(floor, settings, geometry, [site[0] for site in sites])

    lines = ["# Written by flow/spares.py from the spare settings and the geometry that the spare stage queried; "
             "do not edit",
             f"# {sample_count} sample points, {candidate_count} candidate sites, {len(sites)} clusters",
             "set spare_clusters {"]
    lines += [f"    {cluster}" for cluster in clusters]
    lines += ["}", "set spare_nets {"]
    lines += [f"    {net}" for net in nets]
    lines += ["}", "set spare_cells {"]
    lines += [f"    {cell}" for cell in spare_cells]
    lines += ["}", "set revision_places {"]
    lines += [f"    {{{name} {x} {y} {orient}}}" for name, x, y, orient in places]
    lines += ["}", f"set revision_target {{{round(target[0])} {round(target[1])}}}"]
    Path(tcl_path).write_text("\n".join(lines) + "\n")
    print(f"spares: {len(sites)} clusters of {len(cells)} cells from {candidate_count} candidate sites over "
          f"{sample_count} sample points, cluster {width / geometry.units:.2f} um wide, revision cells at "
          f"({area[0] / geometry.units:.2f}, {area[1] / geometry.units:.2f})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    settings_command = commands.add_parser("settings", help="write the Tcl settings of the spare stage")
    settings_command.add_argument("--settings", required=True)
    settings_command.add_argument("--tcl", required=True)
    sites_command = commands.add_parser("sites", help="choose the sites from the stage's geometry")
    sites_command.add_argument("--settings", required=True)
    sites_command.add_argument("--geometry", required=True)
    sites_command.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = load_settings(args.settings)
    try:
        if args.command == "settings":
            write_settings(settings, args.settings, args.tcl)
        else:
            write_sites(settings, Geometry(args.geometry), args.tcl)
    except SiteError as error:
        sys.exit(f"spares: {error}")


if __name__ == "__main__":
    main()
