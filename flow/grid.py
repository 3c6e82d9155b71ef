#!/usr/bin/env python3
"""Strap widths and pitches of the supply grid, and its local Metal5 relief, from the drop and current-density
budgets."""

import argparse
import json
import math
import os

# One BLAS thread: the solver's vectors are too short to gain from more.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

from pathlib import Path

import numpy as np

from design_data import load_settings

# Sheet resistance in ohm per square, cut resistance in ohm, DC limits in mA per um or per cut, and the
# enclosures of the via rules, from the technology LEF
METAL1 = {"sheet": 0.135, "limit": 1.0, "width": 0.44}
METAL5 = {"sheet": 0.103, "limit": 2.0}
TOP_METAL1 = {"sheet": 0.021, "limit": 15.0}
LOWER_VIA = {"cut": 20.0, "width": 0.19, "space": 0.22, "enclosure": 0.05, "limit": 0.4}
TOP_VIA1 = {"cut": 4.0, "width": 0.42, "space": 0.42, "below": 0.39, "above": 0.43, "limit": 1.4}
TOP_VIA2 = {"cut": 2.2, "width": 0.9, "space": 1.06, "enclosure": 0.5, "limit": 10.0}

# The drop analysis joins each cell's supply pin to every rail node under it, so cells bridge their rail, and a
# rail there conducts about six times what its metal does. It also feeds a Metal5 strap's via array through few
# nodes, where it reads about twice the strap's mean density and over twice the array's mean current a cut. The
# factors were fitted to the analyses of signoff-2 and grid-2 to grid-4 (run grid-6).
RAIL_BRIDGING = 6.0
METAL5_CROWDING = 1.9
TOP_VIA1_CROWDING = 2.5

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
# Relief candidates, least Metal5 first: half the height of each tap's patch, and the rows between relief
# straps
RELIEF = [(0.0, 0), (20.0, 4), (20.0, 2), (40.0, 4), (40.0, 2), (60.0, 2), (80.0, 2)]
# Share of the drop budget that the model may take
MODEL_SHARE = 0.8
# The core grid keeps this far from a macro, the macro grid's halo.
MACRO_HALO = 2.0
# Least space between a relief strap and Metal5 of the other rail
METAL5_SPACE = 0.6
# The grid stage keeps relief clear of each via between a rail and TopMetal1 by the via's whole box, whose
# TopMetal1 landing reaches this far from the rail. A relief strap wider than 1.2 um therefore stops at every strap
# of the other rail.
RAIL_VIA_HALF = 0.63


def cuts(length, width, space, enclosure):
    return max(1, math.floor((length - 2 * enclosure + space) / (width + space) + 1e-9))


def subtract(interval, ranges):
    """Pieces of the interval (low, high) outside the ranges."""
    pieces = [interval]
    for low, high in ranges:
        pieces = [part for start, end in pieces
                  for part in ((start, min(end, low)), (max(start, high), end)) if part[1] - part[0] > 1e-6]
    return pieces


def merge(ranges):
    merged = []
    for low, high in sorted(ranges):
        if merged and low <= merged[-1][1] + 1e-6:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def lumped(spread, points, low, high):
    """Load between low and high lumped at both ends by the lever rule: spread as (start, end, mA) evenly over
    start..end, points as (x, mA)."""
    at_low = at_high = 0.0
    length = high - low
    for start, end, total in spread:
        a, b = max(start, low), min(end, high)
        if b > a:
            part = total * (b - a) / (end - start)
            at_high += part * ((a + b) / 2 - low) / length
            at_low += part * (high - (a + b) / 2) / length
    for x, total in points:
        at_high += total * (x - low) / length
        at_low += total * (high - x) / length
    return at_low, at_high


def spread_between(spread, low, high):
    return sum(total * max(0.0, min(end, high) - max(start, low)) / (end - start) for start, end, total in spread)


def positions(low, high, offset, pitch, width):
    found = []
    place = low + offset
    while place + width / 2 <= high + 1e-6:
        found.append(place)
        place += pitch
    return found


class Network:
    def __init__(self):
        self.index = {}
        self.where = []
        self.load = []
        self.edges = []

    def node(self, key, where):
        if key not in self.index:
            self.index[key] = len(self.where)
            self.where.append(where)
            self.load.append(0.0)
        return self.index[key]

    def edge(self, first, second, conductance, kind, info):
        self.edges.append((first, second, conductance, kind, info))


def tap_heights(plan):
    """Each rail's tap row as a fraction of the die's height: the settings' fraction, or the middle of the logic
    channel of the strip that they name, on the manufacturing grid."""
    grid = plan["grid"]
    die_height = plan["die"][3]
    heights = {}
    for net in ("VDD", "VSS"):
        if net.lower() + "_tap_strip" in grid:
            lane = grid[net.lower() + "_tap_strip"]
            logic = [strip["logic"] for strip in plan["strips"] if strip["lane"] == lane]
            if not logic:
                raise SystemExit(f"{net} taps: the floorplan has no strip {lane}")
            step = grid["manufacturing_grid"]
            heights[net] = round(sum(logic[0]) / 2 / step) * step / die_height
        else:
            heights[net] = grid[net.lower() + "_tap_y"]
    # The chip's TopMetal2 reaches only the north half, and the relief of one rail's taps must not reach the
    # other's.
    if min(heights.values()) < 0.5:
        raise SystemExit(f"tap rows at {heights} of the die's height: the chip reaches only the north half")
    if abs(heights["VDD"] - heights["VSS"]) * die_height < 2 * max(half for half, _ in RELIEF):
        raise SystemExit(f"tap rows at {heights} of the die's height lie within each other's relief")
    return heights


class Layout:
    """Straps, Metal5 pieces and rows of both rails, as 3_pdn.tcl builds them."""

    def __init__(self, plan, sizes):
        self.plan = plan
        self.sizes = sizes
        x0, y0, x1, y1 = plan["core"]
        die = plan["die"]
        top_width, top_pitch = sizes["top_width"], sizes["top_pitch"]
        width, pitch = sizes["metal5_width"], sizes["metal5_pitch"]
        self.macros = [(m["x"], m["y"], m["x"] + m["width"], m["y"] + m["height"]) for m in plan["macros"]]
        self.halo = plan["grid"]["macro_halo"]

        # Rows cut round the keep-outs
        keepouts = [b["box"] for b in plan["blockages"] if b["kind"] == "hard"]
        self.rows = []
        for number in range(round((y1 - y0) / ROW)):
            bottom = y0 + number * ROW
            blocked = [(k[0], k[2]) for k in keepouts if k[1] < bottom + ROW - 1e-6 and bottom + 1e-6 < k[3]]
            self.rows.append(subtract((x0, x1), blocked))

        # TopMetal1 over the whole die and Metal5 of the core and macro grids, VSS first and VDD half a pitch on
        self.straps = {}
        self.metal5 = {}
        for first, net in enumerate(("VSS", "VDD")):
            self.straps[net] = [(x, top_width) for x in
                                positions(x0, die[2], top_pitch / 4 + first * top_pitch / 2, top_pitch, top_width)]
            pieces = []
            for y in positions(y0, y1, 2.5 * ROW + first * pitch / 2, pitch, 0.0):
                blocked = [(m[0] - MACRO_HALO, m[2] + MACRO_HALO) for m in self.macros
                           if m[1] - MACRO_HALO < y + width / 2 and y - width / 2 < m[3] + MACRO_HALO]
                pieces += [(y, width, span, None) for span in subtract((x0, x1), blocked)]
            for number, m in enumerate(self.macros):
                pieces += [(y, width, (m[0], m[2]), number)
                           for y in positions(m[1], m[3], 2.5 * ROW + first * pitch / 2, pitch, width)]
            self.metal5[net] = pieces

        self.tap_y = {net: fraction * die[3] for net, fraction in plan["grid"]["tap_heights"].items()}
        self.relief = {"VSS": [], "VDD": []}
        if sizes.get("patch_rows"):
            self._patches()
            self._beside_tables()
        self.keepouts = self._keepouts()

    def tap_strap(self, net, fraction):
        straps = self.straps[net]
        return min(range(len(straps)), key=lambda n: abs(straps[n][0] - fraction * self.plan["die"][2]))

    def _keepouts(self):
        """Placement keep-outs under each tap's strap, tap_keepout wide beyond each edge, over the rows within
        patch_half of the tap's height: the west and east edge, and the first and last row."""
        grid = self.plan["grid"]
        half = self.sizes["patch_half"]
        if not grid.get("tap_keepout") or not half:
            return []
        y0 = self.plan["core"][1]
        found = []
        for net in ("VDD", "VSS"):
            for fraction in grid["tap_x"]:
                x, width = self.straps[net][self.tap_strap(net, fraction)]
                rows = (math.floor((self.tap_y[net] - half - y0) / ROW + 1e-9),
                        math.ceil((self.tap_y[net] + half - y0) / ROW - 1e-9) - 1)
                found.append((x - width / 2 - grid["tap_keepout"], x + width / 2 + grid["tap_keepout"], *rows))
        return found

    def _clear(self, net, y, width, span):
        """Pieces of a relief strap that keep clear of the other rail's Metal5 and of its rails' vias."""
        other = "VDD" if net == "VSS" else "VSS"
        blocked = [(piece[2][0] - METAL5_SPACE, piece[2][1] + METAL5_SPACE) for piece in self.metal5[other]
                   + self.relief[other] if abs(piece[0] - y) < (piece[1] + width) / 2 + METAL5_SPACE]
        y0 = self.plan["core"][1]
        for edge in (math.floor((y - y0) / ROW), math.ceil((y - y0) / ROW)):
            if abs(y0 + edge * ROW - y) < RAIL_VIA_HALF + width / 2 + METAL5_SPACE and edge % 2 == (other == "VDD"):
                rail = [part for row in (edge - 1, edge) if 0 <= row < len(self.rows) for part in self.rows[row]]
                blocked += [(x - strap / 2 - METAL5_SPACE, x + strap / 2 + METAL5_SPACE)
                            for x, strap in self.straps[other] if any(low <= x <= high for low, high in rail)]
        own = [piece for piece in self.metal5[net] + self.relief[net] if abs(piece[0] - y) < 1e-6]
        blocked += [piece[2] for piece in own]
        return subtract(span, blocked)

    def _midpoints(self, net, low, high, rows):
        """Heights midway between two cell rails from low to high, every rows rows, VSS on even rows and VDD on
        odd ones."""
        x0, y0 = self.plan["core"][:2]
        first = 0 if net == "VSS" else 1
        width = self.sizes["metal5_width"]
        found = []
        for row in range(math.ceil((low - y0) / ROW) - 1, math.floor((high - y0) / ROW) + 1):
            y = y0 + ROW * (row + 0.5)
            if (row - first) % rows == 0 and low <= y - width / 2 and y + width / 2 <= high:
                found.append(y)
        return found

    def _patches(self):
        """Around each tap, Metal5 of its rail every few rows, across its strap and patch_reach straps of its rail
        on each side."""
        grid = self.plan["grid"]
        reach = grid["patch_reach"]
        half = self.sizes["patch_half"]
        for net in ("VDD", "VSS"):
            straps = self.straps[net]
            tap_y = self.tap_y[net]
            for fraction in grid["tap_x"]:
                number = self.tap_strap(net, fraction)
                west = straps[max(0, number - reach)]
                east = straps[min(len(straps) - 1, number + reach)]
                span = (west[0] - west[1] / 2, east[0] + east[1] / 2)
                for y in self._midpoints(net, tap_y - half, tap_y + half, self.sizes["patch_rows"]):
                    for part in self._clear(net, y, self.sizes["metal5_width"], span):
                        self.relief[net].append((y, self.sizes["metal5_width"], part, None))

    def _beside_tables(self):
        """Beside each table, across the column's east side where the E2 registers sit, Metal5 of both rails
        every few rows, from the last strap of the rail over the table to the first one east of its keep-out."""
        tables = [self.macros[number] for number, m in enumerate(self.plan["macros"]) if m["kind"] == "table"]
        for table in tables:
            for net in ("VSS", "VDD"):
                west = max(x - w / 2 for x, w in self.straps[net] if x - w / 2 < table[2])
                east = min(x + w / 2 for x, w in self.straps[net] if x - w / 2 >= table[2] + self.halo)
                for y in self._midpoints(net, table[1], table[3], self.sizes["patch_rows"]):
                    for part in self._clear(net, y, self.sizes["metal5_width"], (west, east)):
                        self.relief[net].append((y, self.sizes["metal5_width"], part, None))

    def relief_area(self):
        return sum(piece[1] * (piece[2][1] - piece[2][0]) for pieces in self.relief.values() for piece in pieces)


def build(layout, net, current_ma, workload):
    """The rail as a resistive network. TopMetal1 straps run north to south over the die; Metal5 pieces and the
    Metal1 cell rails run east to west. Metal5 and the rails are parallel, so each joins the other only through
    TopMetal1: the rails by a via stack where a strap of their rail crosses them, Metal5 by a TopVia1 array."""
    plan = layout.plan
    x0, y0 = plan["core"][:2]
    first = 0 if net == "VSS" else 1
    straps = layout.straps[net]
    pieces = layout.metal5[net] + layout.relief[net]
    rows = layout.rows
    count = len(rows)
    network = Network()

    # Load: the workload's map scaled to the rail current, or the cells' share spread evenly over the rows
    cell_spread = {}
    cell_points = {}
    if workload:
        total = sum(value for _, _, value in workload["cells"]) + sum(workload["macros"].values())
        scale = current_ma / total
        macro_ma = [scale * workload["macros"][m["name"]] for m in plan["macros"]]
        for row, x, value in workload["cells"]:
            cell_points.setdefault(row + (row + first) % 2, []).append((x, scale * value))
    else:
        row_area = ROW * sum(high - low for row in rows for low, high in row)
        density = current_ma * (1 - plan["grid"]["macro_share"]) / row_area
        macro_ma = [current_ma * plan["grid"]["macro_share"] / len(layout.macros)] * len(layout.macros)
        for number, row in enumerate(rows):
            edge = number + (number + first) % 2
            cell_spread.setdefault(edge, []).extend((low, high, density * ROW * (high - low)) for low, high in row)
    macro_length = {}
    for y, width, span, macro in pieces:
        if macro is not None:
            macro_length[macro] = macro_length.get(macro, 0.0) + span[1] - span[0]

    def crossing(low, high):
        return [number for number, (x, w) in enumerate(straps) if low <= x - w / 2 and x + w / 2 <= high]

    strap_nodes = {number: set() for number in range(len(straps))}
    dangling = []

    def line(kind, key, y, span, line_width, sheet, spread, points, via_conductance, via_cuts, bare=((), 0.0)):
        """A rail or Metal5 piece: a node under each strap that crosses it, joined to the strap by vias, and
        bare as the x ranges where it has its own sheet. False where no strap crosses it."""
        numbers = crossing(*span)
        if not numbers:
            return False
        nodes = []
        for number in numbers:
            node = network.node((kind, key, number), (straps[number][0], y))
            top = network.node(("top", number, round(y, 4)), (straps[number][0], y))
            strap_nodes[number].add(round(y, 4))
            network.edge(node, top, via_conductance(straps[number][1]), kind + "_via", via_cuts(straps[number][1]))
            nodes.append((straps[number][0], node))
        xs = [x for x, _ in nodes]
        inner = {}
        for x, value in points:
            place = int(np.searchsorted(xs, x, side="right")) - 1
            inner.setdefault(place, []).append((x, value))
        for place, ((xa, a), (xb, b)) in enumerate(zip(nodes, nodes[1:])):
            ends = lumped(spread, inner.get(place, []), xa, xb)
            network.load[a] += ends[0]
            network.load[b] += ends[1]
            inside = sum(max(0.0, min(high, xb) - max(low, xa)) for low, high in bare[0])
            if inside:
                conductance = line_width / (sheet * (xb - xa - inside) + bare[1] * inside)
            else:
                conductance = line_width / (sheet * (xb - xa))
            network.edge(a, b, conductance, kind, (line_width, ends, y, xa, xb))
        # Pieces beyond the outer straps carry their own load to them.
        for end, (x, node), place in ((span[0], nodes[0], -1), (span[1], nodes[-1], len(nodes) - 1)):
            low, high = min(end, x), max(end, x)
            extra = spread_between(spread, low, high) + sum(value for _, value in inner.get(place, []))
            network.load[node] += extra
            if extra > 0:
                dangling.append((kind, extra / line_width, (low + high) / 2, y))
        return True

    # Rails
    def rail_stack(strap_width):
        lower = cuts(strap_width, LOWER_VIA["width"], LOWER_VIA["space"], LOWER_VIA["enclosure"])
        upper = cuts(strap_width, TOP_VIA1["width"], TOP_VIA1["space"], TOP_VIA1["above"])
        return 1 / (4 * LOWER_VIA["cut"] / lower + TOP_VIA1["cut"] / upper)

    def rail_cuts(strap_width):
        return cuts(strap_width, LOWER_VIA["width"], LOWER_VIA["space"], LOWER_VIA["enclosure"])

    # Cells bridge a rail but in the keep-outs under the taps, where no cell lies on either side of it.
    rail_sheet = METAL1["sheet"] / plan["grid"]["rail_bridging"]
    bare_sheet = METAL1["sheet"] / plan["grid"]["tap_bridging"]
    lost = 0.0
    for edge in range(first, count + 1, 2):
        y = y0 + edge * ROW
        bare = [(west, east) for west, east, low, high in layout.keepouts if low < edge <= high]
        sides = [rows[edge - 1] if edge > 0 else [], rows[edge] if edge < count else []]
        spread = cell_spread.get(edge, [])
        points = sorted(cell_points.get(edge, []))
        spans = merge([part for side in sides for part in side])
        for span in spans:
            own_spread = [item for item in spread if span[0] - 1e-6 <= item[0] and item[1] <= span[1] + 1e-6]
            # a map bin's centre may lie just off a row's end
            own_points = [item for item in points
                          if min(spans, key=lambda s: max(s[0] - item[0], item[0] - s[1], 0.0)) == span]
            if not line("rail", (edge, span[0]), y, span, METAL1["width"], rail_sheet, own_spread, own_points,
                        rail_stack, rail_cuts, (bare, bare_sheet)):
                lost += sum(item[2] for item in own_spread) + sum(item[1] for item in own_points)

    # Metal5
    for number, (y, width, span, macro) in enumerate(pieces):
        spread = []
        if macro is not None:
            spread = [(*span, macro_ma[macro] * (span[1] - span[0]) / macro_length[macro])]

        def top_cuts(strap_width, width=width):
            return (cuts(strap_width, TOP_VIA1["width"], TOP_VIA1["space"], TOP_VIA1["above"])
                    * cuts(width, TOP_VIA1["width"], TOP_VIA1["space"], TOP_VIA1["below"]))

        if not line("metal5", number, y, span, width, METAL5["sheet"], spread, [],
                    lambda strap_width, top_cuts=top_cuts: top_cuts(strap_width) / TOP_VIA1["cut"], top_cuts):
            lost += sum(item[2] for item in spread)
    if lost > 0.005 * current_ma:
        raise SystemExit(f"{net}: {lost:.2f} mA of load lies on rails or straps that no TopMetal1 strap crosses")

    # Taps, each on the strap of its rail nearest its planned place
    taps = []
    tap_y = round(layout.tap_y[net], 4)
    for fraction in plan["grid"]["tap_x"]:
        number = layout.tap_strap(net, fraction)
        strap_nodes[number].add(tap_y)
        taps.append(number)

    # Straps
    for number, ys in strap_nodes.items():
        ys = sorted(ys)
        x, strap_width = straps[number]
        for ya, yb in zip(ys, ys[1:]):
            a = network.node(("top", number, ya), (x, ya))
            b = network.node(("top", number, yb), (x, yb))
            network.edge(a, b, strap_width / (TOP_METAL1["sheet"] * (yb - ya)), "top",
                         (strap_width, (0.0, 0.0), x, ya, yb))

    # Each tap's source is a square of its strap's width.
    fixed = {}
    for tap, number in enumerate(taps):
        for node_y in strap_nodes[number]:
            if abs(node_y - tap_y) <= straps[number][1] / 2 + 1e-6:
                fixed[network.index[("top", number, node_y)]] = tap
    return network, fixed, taps, dangling


def chains_of(network, fixed):
    """Node indices of each strap, rail and Metal5 piece in order along it, fixed nodes left out."""
    chains = {}
    for key, number in network.index.items():
        if number in fixed:
            continue
        if key[0] == "top":
            chains.setdefault(("top", key[1]), []).append((key[2], number))
        else:
            chains.setdefault((key[0], key[1]), []).append((network.where[number][0], number))
    return [[number for _, number in sorted(chain)] for chain in chains.values()]


class ChainSolver:
    """Exact solves along every strap, rail and Metal5 piece at once, the preconditioner of the conjugate
    gradients. Along a strap the conductance is thousands of times that across it, which a diagonal
    preconditioner leaves to tens of thousands of steps."""

    def __init__(self, chains, diagonal, along):
        length = max(len(chain) for chain in chains)
        self.nodes = np.full((len(chains), length), -1)
        for row, chain in enumerate(chains):
            self.nodes[row, :len(chain)] = chain
        self.present = self.nodes >= 0
        main = np.where(self.present, diagonal[np.maximum(self.nodes, 0)], 1.0)
        self.lower = np.zeros_like(main)
        for column in range(1, length):
            both = self.present[:, column] & self.present[:, column - 1]
            pairs = zip(self.nodes[both, column - 1], self.nodes[both, column])
            self.lower[both, column] = [-along.get(pair, 0.0) for pair in pairs]
        self.pivot = main.copy()
        for column in range(1, length):
            self.pivot[:, column] -= self.lower[:, column] ** 2 / self.pivot[:, column - 1]

    def apply(self, rest):
        values = np.where(self.present, rest[np.maximum(self.nodes, 0)], 0.0)
        length = values.shape[1]
        for column in range(1, length):
            values[:, column] -= self.lower[:, column] / self.pivot[:, column - 1] * values[:, column - 1]
        values[:, -1] /= self.pivot[:, -1]
        for column in range(length - 2, -1, -1):
            values[:, column] = (values[:, column] - self.lower[:, column + 1] * values[:, column + 1]) \
                / self.pivot[:, column]
        out = np.zeros_like(rest)
        out[self.nodes[self.present]] = values[self.present]
        return out


def solve(network, fixed):
    """Drop at every node in mV, with the taps held at zero."""
    count = len(network.where)
    first = np.array([e[0] for e in network.edges])
    second = np.array([e[1] for e in network.edges])
    conductance = np.array([e[2] for e in network.edges])
    load = np.array(network.load)
    free = np.ones(count, dtype=bool)
    free[list(fixed)] = False
    diagonal = np.bincount(first, conductance, count) + np.bincount(second, conductance, count)
    inner = free[first] & free[second]
    a, b, g = first[inner], second[inner], conductance[inner]
    along = {}
    for x, y, value in zip(a.tolist(), b.tolist(), g.tolist()):
        along[(x, y)] = along.get((x, y), 0.0) + value
        along[(y, x)] = along.get((y, x), 0.0) + value

    def apply(u):
        out = diagonal * u
        out -= np.bincount(a, g * u[b], count) + np.bincount(b, g * u[a], count)
        out[~free] = 0.0
        return out

    # Short chains and the long straps are solved apart, so that neither pads the other.
    groups = {}
    for chain in chains_of(network, fixed):
        groups.setdefault(len(chain) > 64, []).append(chain)
    solvers = [ChainSolver(chains, diagonal, along) for chains in groups.values()]

    def precondition(rest):
        return sum(solver.apply(rest) for solver in solvers)

    u = np.zeros(count)
    rest = np.where(free, load, 0.0)
    z = precondition(rest)
    step = z.copy()
    size = rest @ z
    target = 1e-14 * (load @ load)
    for _ in range(20000):
        product = apply(step)
        alpha = size / (step @ product)
        u += alpha * step
        rest -= alpha * product
        if rest @ rest < target:
            return u
        z = precondition(rest)
        new_size = rest @ z
        step = z + new_size / size * step
        size = new_size
    raise SystemExit("the grid model did not converge")


def figures(layout, net, current_ma, workload=None):
    """Worst drop, current densities with their places, and tap currents of one rail."""
    network, fixed, taps, dangling = build(layout, net, current_ma, workload)
    straps = layout.straps[net]
    u = solve(network, fixed)
    worst = {}

    def note(kind, value, where):
        if kind not in worst or value > worst[kind][0]:
            worst[kind] = (value, where)

    tap_ma = [0.0] * len(taps)
    for a, b, g, kind, info in network.edges:
        flow = g * (u[b] - u[a])
        if a in fixed and b not in fixed:
            tap_ma[fixed[a]] += flow
        elif b in fixed and a not in fixed:
            tap_ma[fixed[b]] -= flow
        if kind.endswith("_via"):
            note(kind, abs(flow) / info, network.where[a])
            continue
        width, (at_a, at_b), fixed_coordinate, start, end = info
        value = max(abs(flow + at_a), abs(flow - at_b)) / width
        note(kind, value, (start, fixed_coordinate) if kind != "top" else (fixed_coordinate, start))
    for kind, value, x, y in dangling:
        note(kind, value, (x, y))
    return {
        "drop_mv": float(u.max()),
        "metal1_ma_per_um": float(worst["rail"][0]),
        "metal1_at": [round(float(value), 2) for value in worst["rail"][1]],
        "metal5_ma_per_um": float(worst["metal5"][0] * METAL5_CROWDING),
        "metal5_at": [round(float(value), 2) for value in worst["metal5"][1]],
        "top_metal1_ma_per_um": float(worst["top"][0]),
        "via1_ma_per_cut": float(worst["rail_via"][0]),
        "top_via1_ma_per_cut": float(worst["metal5_via"][0] * TOP_VIA1_CROWDING),
        "tap_ma": [round(float(value), 2) for value in tap_ma],
        "tap_x": [round(straps[number][0], 2) for number in taps],
    }


def measured_workload(instances, placed, plan):
    """Power in mW of each placed cell, by row and x, and of each macro, from sign-off's power/instances.tsv
    and the DEF that it read."""
    power = {}
    with open(instances) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] != "instance":
                power[words[0]] = float(words[-1]) * 1000
    macros = {m["name"] for m in plan["macros"]}
    y0 = plan["core"][1]
    workload = {"cells": [], "macros": {}}
    inside = False
    with open(placed) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- ") and "(" in line:
                words = line.split()
                name = words[1].replace("\\", "")
                where = words.index("(")
                x, y = int(words[where + 1]) / 1000, int(words[where + 2]) / 1000
                if name in macros:
                    workload["macros"][name] = power.get(name, 0.0)
                elif power.get(name):
                    workload["cells"].append((round((y - y0) / ROW), x, power[name]))
    missing = macros - set(workload["macros"])
    if missing:
        raise SystemExit(f"{placed}: no place for {sorted(missing)}")
    return workload


def coarse(workload, step):
    """The cells' power summed by row and by step um of x, at each bin's centre."""
    bins = {}
    for row, x, value in workload["cells"]:
        key = (row, math.floor(x / step))
        bins[key] = bins.get(key, 0.0) + value
    return {"cells": [(row, (column + 0.5) * step, value) for (row, column), value in sorted(bins.items())],
            "macros": dict(workload["macros"])}


def derived_workload(source, source_plan, plan, step):
    """A map of another floorplan moved onto this one: each lane's cell power onto the strip of its lane and the
    column's onto the column, linearly between the edges of their macros, and each macro's power to the macro of
    its name. Lanes beyond the map's take its last lane's cells and windows."""
    def through(pairs):
        pairs = sorted(set(pairs))
        if any(b[1] < a[1] for a, b in zip(pairs, pairs[1:])):
            raise SystemExit(f"the floorplans' edges {pairs} do not keep their order")
        return lambda value: float(np.interp(value, *zip(*pairs)))

    def edges(floorplan, kind, axis):
        size = "width" if axis == "x" else "height"
        return {m["name"]: (m[axis], m[axis] + m[size]) for m in floorplan["macros"] if m["kind"] in kind}

    def paired(first, second):
        return [pair for name in first for pair in zip(first[name], second[name])]

    old_core, core = source_plan["core"], plan["core"]
    old_column, column = source_plan["column"][2], plan["column"][2]
    old_windows = {name: span for name, span in edges(source_plan, ("window",), "x").items()
                   if name.startswith("g_lane[0].")}
    x_map = through([(old_core[0], core[0]), (old_column, column), (old_core[2], core[2])]
                    + paired(old_windows, edges(plan, ("window",), "x")))
    column_map = through([(old_core[1], core[1]), (old_core[3], core[3]),
                          (source_plan["ring_corner"][1], plan["ring_corner"][1])]
                         + paired(edges(source_plan, ("line", "table"), "y"), edges(plan, ("line", "table"), "y")))
    old_strips = source_plan["strips"]
    strip_maps = {}
    for strip in plan["strips"]:
        old = old_strips[min(strip["lane"], len(old_strips) - 1)]
        strip_maps.setdefault(old["lane"], []).append(
            through([(old["bottom"], strip["bottom"]), (old["logic"][1], strip["logic"][1]),
                     (old["top"], strip["top"])]))

    # Each bin's power spread evenly over its mapped box and summed by row and step of x
    bins = {}
    for row, x, value in source["cells"]:
        low, high = old_core[1] + row * ROW, old_core[1] + (row + 1) * ROW
        middle = (low + high) / 2
        lanes = [strip["lane"] for strip in old_strips if strip["bottom"] <= middle < strip["top"]]
        for west, east, y_maps in ((x - step / 2, min(x + step / 2, old_column), [column_map]),
                                   (max(x - step / 2, old_column), x + step / 2,
                                    strip_maps.get(lanes[0], []) if lanes else None)):
            if east <= west:
                continue
            if y_maps is None:
                raise SystemExit(f"the map's bin at row {row}, x {x:g} lies in no strip")
            share = value * (east - west) / step
            for y_map in y_maps:
                box = (x_map(west), y_map(low), x_map(east), y_map(high))
                area = (box[2] - box[0]) * (box[3] - box[1])
                for target_row in range(math.floor((box[1] - core[1]) / ROW), math.ceil((box[3] - core[1]) / ROW)):
                    rows = min(box[3], core[1] + (target_row + 1) * ROW) - max(box[1], core[1] + target_row * ROW)
                    for column_bin in range(math.floor(box[0] / step), math.ceil(box[2] / step)):
                        across = min(box[2], (column_bin + 1) * step) - max(box[0], column_bin * step)
                        if rows > 0 and across > 0:
                            key = (target_row, column_bin)
                            bins[key] = bins.get(key, 0.0) + share * rows * across / area

    macros = {}
    for m in plan["macros"]:
        name = m["name"]
        if m["lane"] is not None and m["lane"] >= len(old_strips):
            name = name.replace(f"g_lane[{m['lane']}].", f"g_lane[{len(old_strips) - 1}].")
        if name not in source["macros"]:
            raise SystemExit(f"the map has no power for {name}")
        macros[m["name"]] = source["macros"][name]
    return {"cells": [(row, (column_bin + 0.5) * step, value) for (row, column_bin), value in sorted(bins.items())],
            "macros": macros}


def write_workload(path, workload, header):
    lines = ["# Workload map of the supply grid model, written by flow/grid.py " + header[0]]
    lines += ["# " + line for line in header[1:]] + ["kind,row_or_name,x_um,power_mw"]
    lines += [f"cell,{row},{x:g},{value:.4f}" for row, x, value in workload["cells"] if value >= 5e-5]
    lines += [f"macro,{name},,{value:.4f}" for name, value in sorted(workload["macros"].items())]
    Path(path).write_text("\n".join(lines) + "\n")


def read_workload(path):
    workload = {"cells": [], "macros": {}}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or line.startswith("kind,"):
            continue
        kind, key, x, value = line.split(",")
        if kind == "cell":
            workload["cells"].append((int(key), float(x), float(value)))
        elif kind == "macro":
            workload["macros"][key] = float(value)
        else:
            raise SystemExit(f"{path}: cannot read '{line}'")
    return workload


def judge(plan, sizes, current, workload):
    layout = Layout(plan, sizes)
    return layout, {net: figures(layout, net, current, workload) for net in ("VDD", "VSS")}


def limits_of(grid):
    share = grid["current_limit_share"]
    rails = share * grid.get("rail_target", 1.0)
    return {"metal1_ma_per_um": rails * METAL1["limit"], "metal5_ma_per_um": share * METAL5["limit"],
            "top_metal1_ma_per_um": share * TOP_METAL1["limit"], "via1_ma_per_cut": share * LOWER_VIA["limit"],
            "top_via1_ma_per_cut": share * TOP_VIA1["limit"], "tap_ma": grid["tap_cuts"] * share * TOP_VIA2["limit"],
            "drop_mv": MODEL_SHARE * grid["supply_volts"] * 1000 * grid["drop_fraction"]}


def misses(results, limits, rails=True):
    found = []
    for net, result in results.items():
        for key, limit in limits.items():
            if key == "metal1_ma_per_um" and not rails:
                continue
            value = max(result[key]) if key == "tap_ma" else result[key]
            if value > limit:
                found.append(f"{net} {key} {value:.3f} over {limit:.3f}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--workload", help="workload map; without it the cells' load is spread evenly")
    parser.add_argument("--tcl", help="the chosen sizes for the grid stage")
    parser.add_argument("--json", help="the derivation")
    parser.add_argument("--sizes", help="judge these sizes: TopMetal1 width, pitch, Metal5 width, pitch, patch "
                                        "half height, rows between relief straps")
    parser.add_argument("--current", type=float, help="rail current in mA in place of the settings'")
    parser.add_argument("--measured", nargs=2, metavar=("INSTANCES", "DEF"),
                        help="take the workload from sign-off's power/instances.tsv and the DEF that it read")
    parser.add_argument("--derive-workload", nargs=2, metavar=("MAP", "FLOORPLAN"),
                        help="take the workload from a map of another floorplan")
    parser.add_argument("--write-workload", help="write the measured or derived workload as a map")
    parser.add_argument("--run", default="unnamed", help="the run that measured the workload, for the map's header")
    parser.add_argument("--rail-bridging", type=float, default=RAIL_BRIDGING,
                        help="factor by which cells raise a rail's conductance")
    parser.add_argument("--tap-bridging", type=float, default=1.0,
                        help="the same factor in the keep-outs under the taps, as if cells lay there")
    args = parser.parse_args()

    plan = json.loads(Path(args.floorplan).read_text())
    settings = load_settings(args.settings)
    grid = settings["grid"]
    plan["grid"] = dict(grid, macro_halo=settings["macros"]["halo"],
                        manufacturing_grid=settings["macros"]["manufacturing_grid"], rail_bridging=args.rail_bridging,
                        tap_bridging=args.tap_bridging)
    plan["grid"]["tap_heights"] = tap_heights(plan)
    current = args.current or grid["rail_current_ma"]
    step = grid["workload_step"]
    workload = read_workload(args.workload) if args.workload else None
    if args.measured:
        workload = measured_workload(*args.measured, plan)
        if args.write_workload:
            write_workload(args.write_workload, coarse(workload, step), [
                "--write-workload from the power figures",
                f"of run {args.run}: cell power in mW by row from the core's lower edge and by {step:g} um of x, and "
                f"each macro's."])
            return
    if args.derive_workload:
        source_map, source_floorplan = args.derive_workload
        workload = derived_workload(read_workload(source_map), json.loads(Path(source_floorplan).read_text()), plan,
                                    step)
        if args.write_workload:
            write_workload(args.write_workload, workload, [
                f"--derive-workload from {source_map}",
                f"(run {args.run}) on the floorplan {source_floorplan}: each lane's cell power moved",
                "onto its strip and the column's onto the column, linearly between the edges of their macros; lanes",
                "that the map lacks take its last lane's cells and windows. Cell power in mW by row from the core's",
                f"lower edge and by {step:g} um of x, and each macro's."])
            return
    limits = limits_of(grid)

    if args.sizes:
        values = [float(value) for value in args.sizes.split(",")] + [0.0, 0.0]
        sizes = dict(zip(("top_width", "top_pitch", "metal5_width", "metal5_pitch", "patch_half", "patch_rows"),
                         values))
        sizes["patch_rows"] = int(sizes["patch_rows"])
        layout, results = judge(plan, sizes, current, workload)
        for net, result in results.items():
            print(net, json.dumps(result))
        print(f"relief {layout.relief_area():.0f} um2 of Metal5; misses: {misses(results, limits) or 'none'}")
        return

    # Least Metal5 first, then the least TopMetal1 that meets the budgets without the rails; then the least
    # relief that brings the rails within theirs
    metal5_options = sorted((2 * w / p, w, p) for w in METAL5_WIDTHS for p in METAL5_PITCHES)
    top_options = sorted(((2 * w / p, w, p) for w in TOP_WIDTHS for p in TOP_PITCHES
                          if TOP_DENSITY[0] <= 2 * w / p <= TOP_DENSITY[1] and w >= grid["tap_strap_width"]))
    chosen = None
    tried = []
    for metal5_share, metal5_width, metal5_pitch in metal5_options:
        for top_share, top_width, top_pitch in top_options:
            sizes = {"top_width": top_width, "top_pitch": top_pitch, "metal5_width": metal5_width,
                     "metal5_pitch": metal5_pitch, "patch_half": 0.0, "patch_rows": 0}
            layout, results = judge(plan, sizes, current, workload)
            if misses(results, limits, rails=False):
                continue
            for half, rows in RELIEF:
                sizes.update(patch_half=half, patch_rows=rows)
                layout, results = judge(plan, sizes, current, workload)
                tried.append((dict(sizes), max(r["metal1_ma_per_um"] for r in results.values())))
                if not misses(results, limits):
                    chosen = (sizes, layout, results, metal5_share, top_share)
                    break
            break
        if chosen:
            break
    if chosen is None:
        raise SystemExit("no strap layout meets the drop and current budgets")

    sizes, layout, results, metal5_share, top_share = chosen
    tap_height = grid["tap_cuts"] * TOP_VIA2["width"] + (grid["tap_cuts"] - 1) * TOP_VIA2["space"] \
        + 2 * TOP_VIA2["enclosure"]
    taps = [{"net": net, "x": x, "y": plan["grid"]["tap_heights"][net]} for net in ("VDD", "VSS")
            for x in grid["tap_x"]]
    derivation = {
        "rail_current_ma": current, "workload": args.workload, "model_share": MODEL_SHARE,
        "rail_bridging": args.rail_bridging, "metal5_crowding": METAL5_CROWDING,
        "top_metal1": {"width": sizes["top_width"], "pitch": sizes["top_pitch"], "share_of_layer": round(top_share, 3)},
        "metal5": {"width": sizes["metal5_width"], "pitch": sizes["metal5_pitch"],
                   "share_of_tracks": round(metal5_share, 3)},
        "relief": {"patch_half": sizes["patch_half"], "patch_reach": grid["patch_reach"], "rows": sizes["patch_rows"],
                   "metal5_um2": round(layout.relief_area())},
        "tried": [{"sizes": entry, "metal1_ma_per_um": round(value, 3)} for entry, value in tried],
        "limits": limits,
        "rails": results,
        "taps": taps,
    }
    if layout.keepouts:
        derivation["tap_keepout"] = {"margin": grid["tap_keepout"], "um2": round(sum(
            (east - west) * (last + 1 - first) * ROW for west, east, first, last in layout.keepouts))}
    if args.json:
        Path(args.json).write_text(json.dumps(derivation, indent=1) + "\n")
    if args.tcl:
        lines = ["# Written by flow/grid.py; do not edit",
                 f"set top_width {sizes['top_width']:g}", f"set top_pitch {sizes['top_pitch']:g}",
                 f"set metal5_width {sizes['metal5_width']:g}", f"set metal5_pitch {sizes['metal5_pitch']:g}",
                 f"set tap_height {tap_height:.2f}",
                 f"set patch_half {sizes['patch_half']:g}", f"set patch_reach {grid['patch_reach']}",
                 f"set relief_rows {sizes['patch_rows']}", f"set relief_space {METAL5_SPACE:g}",
                 f"set macro_halo {settings['macros']['halo']:g}"]
        if layout.keepouts:
            lines.append(f"set tap_keepout {grid['tap_keepout']:g}")
        lines.append("set taps {")
        lines += [f"    {{{tap['net']} {tap['x']:g} {tap['y']}}}" for tap in taps]
        lines.append("}")
        Path(args.tcl).write_text("\n".join(lines) + "\n")
    for net, result in results.items():
        print(f"{net}: drop {result['drop_mv']:.2f} mV, Metal1 {result['metal1_ma_per_um']:.3f} mA/um, "
              f"Metal5 {result['metal5_ma_per_um']:.3f} mA/um, TopMetal1 {result['top_metal1_ma_per_um']:.2f} mA/um, "
              f"TopVia1 {result['top_via1_ma_per_cut']:.3f} mA/cut, taps {result['tap_ma']} mA")
    print(f"TopMetal1 {sizes['top_width']:g} um every {sizes['top_pitch']:g} um, Metal5 {sizes['metal5_width']:g} um "
          f"every {sizes['metal5_pitch']:g} um, relief every {sizes['patch_rows']} rows within "
          f"{sizes['patch_half']:g} um of each tap and beside the tables")
    if layout.keepouts:
        print(f"placement keep-outs {grid['tap_keepout']:g} um beyond each tap's strap over the relief rows, "
              f"{derivation['tap_keepout']['um2']} um2")
    worst_tap = max(max(result["tap_ma"]) for result in results.values())
    least = math.ceil(worst_tap / (grid["current_limit_share"] * TOP_VIA2["limit"]))
    print(f"worst tap {worst_tap:.2f} mA: {least} TopVia2 cuts at {grid['current_limit_share']:.0%} of their rating "
          f"carry it")


if __name__ == "__main__":
    main()
