#!/usr/bin/env python3
"""Holds a placed DEF of mvr and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from design_data import load_settings, macro_role, read_def, read_lef_pins, read_lef_sizes  # noqa: E402

METAL = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
META = re.compile(r"(^|\.)meta(\$|\[|_|$)")
EDGES = [
    ("west", re.compile(r"layer_.*|vid_clk|vid_rst_n")),
    ("east", re.compile(r"view_.*")),
    ("north", re.compile(r"ring_.*|scan_.*|test_.*|core_clk|core_rst_n")),
]
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


class Checker:
    def __init__(self):
        self.faults = []
        self.notes = []

    def fail(self, text):
        self.faults.append(text)

    def note(self, text):
        self.notes.append(text)


def inside(point, box, slack=0.0):
    x, y = point
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(check, design, settings, sizes, core):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    target = settings["outline"]
    if abs(aspect - target["aspect"]) > target["aspect_tolerance"]:
        check.fail(f"outline {width:.1f} x {height:.1f} um has aspect {aspect:.3f}, not {target['aspect']}")
    cells = macros = 0.0
    for component in design["components"].values():
        w, h, kind = sizes[component["master"]]
        if kind == "BLOCK":
            macros += w * h
        else:
            cells += w * h
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cells + macros) / core_area
    if abs(utilization - target["utilization"]) > target["utilization_tolerance"]:
        check.fail(f"utilization {utilization:.3f}, outside {target['utilization']} +/- {target['utilization_tolerance']}")
    check.note(f"outline {width:.1f} x {height:.1f} um, aspect {aspect:.3f}, utilization {utilization:.3f} "
               f"(cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2)")


def check_macros(check, design, settings, sizes, core, lanes, legal):
    halo = settings["macros"]["halo"]
    placed = []
    for name, component in design["components"].items():
        w, h, kind = sizes[component["master"]]
        if kind != "BLOCK":
            continue
        if component["status"] not in ("FIXED", "COVER"):
            check.fail(f"macro {name} is {component['status']}, not fixed")
            continue
        orient = ORIENT.get(component["orient"], component["orient"])
        if orient in ("R90", "R270") or component["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = [component["x"], component["y"], component["x"] + w, component["y"] + h]
        try:
            role = macro_role(name, component["master"], sizes)
        except ValueError as error:
            check.fail(str(error))
            continue
        placed.append((name, role, orient, box))
        grid = settings["macros"]["manufacturing_grid"]
        if any(abs(value / grid - round(value / grid)) > 1e-6 for value in (component["x"], component["y"])):
            check.fail(f"macro {name} lies off the {grid} um manufacturing grid")
        if not (core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1]
                and box[3] <= core[3] + 1e-6):
            check.fail(f"macro {name} lies outside the core")
        if orient not in settings["macros"]["orientations"]:
            check.fail(f"macro {name} has orientation {orient}")

        # Keep-out: a hard blockage covers the macro and its halo
        ring = [max(core[0], box[0] - halo), max(core[1], box[1] - halo),
                min(core[2], box[2] + halo), min(core[3], box[3] + halo)]
        if not any(not blockage["soft"] and all(abs(a - b) < 0.01 or (a <= b if i < 2 else a >= b)
                                                for i, (a, b) in enumerate(zip(blockage["box"], ring)))
                   for blockage in design["blockages"]):
            check.fail(f"macro {name} has no hard keep-out of {halo} um")
    for index, (name, _, _, box) in enumerate(placed):
        for other, _, _, other_box in placed[index + 1:]:
            if overlap(box, other_box):
                check.fail(f"macros {name} and {other} overlap")

    # Where each macro belongs
    column_east = core[0] + settings["column"]["width"]
    strip_height = (core[3] - core[1]) / lanes if lanes else 0
    lines = defaultdict(list)
    tables = {}
    windows = defaultdict(dict)
    for name, role, orient, box in placed:
        if role["kind"] in ("line", "table"):
            if box[2] > column_east + 1e-6:
                check.fail(f"{name} lies east of the west column")
            if role["kind"] == "line":
                lines[role["layer"]].append((box[1], orient, name, box))
            else:
                tables[role["layer"]] = (name, orient, box)
        else:
            windows[role["lane"]][role["layer"]] = (name, orient, box)
    for layer, found in lines.items():
        found.sort()
        if len(found) != 2:
            check.fail(f"{layer} layer has {len(found)} line buffers")
            continue
        (_, low_orient, low, low_box), (_, high_orient, high, high_box) = found
        # The lower one is mirrored so that both pin edges face the channel between them.
        if low_orient != "MX" or high_orient != "R0":
            check.fail(f"{layer} line buffers do not face each other: {low} {low_orient}, {high} {high_orient}")
        if layer in tables:
            table, table_orient, table_box = tables[layer]
            if not (low_box[3] <= table_box[1] and table_box[3] <= high_box[1]):
                check.fail(f"{table} does not lie in the channel of its line buffers")
            if table_orient != "R0":
                check.fail(f"{table} has orientation {table_orient}")
    if "fg" in lines and "bg" in lines and len(lines["fg"]) == 2 and len(lines["bg"]) == 2:
        if lines["fg"][1][3][3] > lines["bg"][0][3][1]:
            check.fail("the foreground line buffers do not lie south of the background ones")
    for lane, pair in sorted(windows.items()):
        bottom = core[1] + lane * strip_height
        top = bottom + strip_height
        for layer, (name, orient, box) in pair.items():
            if orient != "R0":
                check.fail(f"{name} has orientation {orient}; its pins must face south into the strip")
            if not (bottom - 1e-6 <= box[1] and box[3] <= top + 1e-6):
                check.fail(f"{name} lies outside the strip of lane {lane}")
            elif top - box[3] > 2 * halo + 4:
                check.fail(f"{name} does not lie along the north side of its strip")
            if box[0] < column_east:
                check.fail(f"{name} lies in the west column")
        if set(pair) == {"fg", "bg"}:
            fg, bg = pair["fg"][2], pair["bg"][2]
            gap = bg[0] - fg[2]
            if abs(fg[1] - bg[1]) > 1e-6 or gap < settings["strip"]["spine"] - 1:
                check.fail(f"lane {lane}: windows not side by side with the {settings['strip']['spine']} um spine between")
            elif not any(blockage["soft"] and blockage["box"][0] <= fg[2] + 1e-6 and blockage["box"][2] >= bg[0] - 1e-6
                         and overlap(blockage["box"], [fg[2], fg[1], bg[0], fg[3]]) for blockage in design["blockages"]):
                check.fail(f"lane {lane}: no keep-out over the clock spine")
        else:
            check.fail(f"lane {lane} has windows {sorted(pair)}")
    if len(windows) != lanes:
        check.fail(f"{len(windows)} lanes of windows for {lanes} lanes of view ports")

    # Each lane's cells lie in its strip; repair buffers, which belong to no unit, may stray.
    inside_strip = defaultdict(int)
    total = defaultdict(int)
    for name, component in design["components"].items():
        match = re.match(r"g_lane\[(\d+)\]\.", name)
        if not match or component["y"] is None or sizes[component["master"]][2] == "BLOCK":
            continue
        lane = int(match.group(1))
        total[lane] += 1
        bottom = core[1] + lane * strip_height
        if bottom - 1e-6 <= component["y"] <= bottom + strip_height + 1e-6:
            inside_strip[lane] += 1
    for lane in sorted(total):
        share = inside_strip[lane] / total[lane]
        if share < settings["regions"]["strip_share"]:
            check.fail(f"only {share:.0%} of the cells of lane {lane} lie in its strip")

    if legal:
        hard = [blockage["box"] for blockage in design["blockages"] if not blockage["soft"]]
        for name, component in design["components"].items():
            w, h, kind = sizes[component["master"]]
            if kind == "BLOCK":
                continue
            if component["status"] == "UNPLACED":
                check.fail(f"{name} is not placed")
                continue
            box = [component["x"], component["y"], component["x"] + w, component["y"] + h]
            if any(overlap(box, keepout) for keepout in hard):
                check.fail(f"{name} lies in a macro keep-out")
    check.note(f"{len(placed)} macros, {len(windows)} lanes")


def check_pins(check, design, settings, core, lanes):
    die = design["die"]
    low, high = settings["layers"]["signal"]
    allowed = METAL[METAL.index(low):METAL.index(high) + 1]
    strip_height = (core[3] - core[1]) / lanes if lanes else 0
    view_widths = defaultdict(int)
    for name in design["pins"]:
        base = name.split("[")[0]
        if base.startswith("view_"):
            view_widths[base] += 1
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if any(layer != "TopMetal1" for layer, _, _ in pin["places"]):
                check.fail(f"supply pin {name} lies on another layer than TopMetal1")
            continue
        if not pin["places"]:
            check.fail(f"pin {name} is not placed")
            continue
        for layer, x, y in pin["places"]:
            if layer not in allowed:
                check.fail(f"pin {name} lies on {layer}, outside {low} to {high}")
            side = ("west" if abs(x - die[0]) < 2 else "east" if abs(x - die[2]) < 2
                    else "south" if abs(y - die[1]) < 2 else "north" if abs(y - die[3]) < 2 else "inside")
            want = next((edge for edge, pattern in EDGES if pattern.fullmatch(name.split("[")[0])), None)
            if want is None:
                check.fail(f"pin {name} has no edge in the floorplan")
            elif side != want:
                check.fail(f"pin {name} lies on the {side} edge, not the {want}")
            if want == "east" and lanes:
                base = name.split("[")[0]
                index = int(name.split("[")[1].rstrip("]")) if "[" in name else 0
                lane = index // (view_widths[base] // lanes)
                bottom = core[1] + lane * strip_height
                if not bottom - 1e-6 <= y <= bottom + strip_height + 1e-6:
                    check.fail(f"pin {name} lies outside the strip of lane {lane}")
    for net, layers in design["net_layers"].items():
        above = [layer for layer in layers if layer in METAL and METAL.index(layer) > METAL.index(high)]
        if above:
            check.fail(f"signal net {net} is routed on {above}")
    check.note(f"{len(design['pins'])} pins")


def check_scan(check, design, settings, sizes, pins_of, spares):
    scan = settings["scan"]
    components = design["components"]
    driver = {}
    loads = defaultdict(list)
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = components[inst]["master"]
            if pins_of.get(master, {}).get(pin) == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of[member] = net

    def is_buffer(master):
        return re.match(r"sg13g2_(buf|inv)_\d+$", master) is not None

    def clock_port(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            inst, pin = driver[net]
            if inst == "PIN":
                return pin
            master = components[inst]["master"]
            if "GCLK" in pins_of[master]:
                net = net_of.get((inst, "CLK"))
            elif is_buffer(master):
                net = net_of.get((inst, "A"))
            else:
                return None
        return None

    def next_loads(net):
        """Scan-data pins and scan outputs reached from a net through buffers."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SCD":
                    found.append((inst, pin))
                elif is_buffer(components[inst]["master"]):
                    output = net_of.get((inst, "X")) or net_of.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return found

    flops = {name for name, component in components.items() if "SCD" in pins_of.get(component["master"], {})}
    plain = [name for name, component in components.items() if component["master"] in scan["swap"]]
    if plain:
        check.fail(f"{len(plain)} flip-flops are not scan flip-flops, such as {plain[0]}")
    chained = set()
    core_lengths = []
    for chain in range(scan["chains"]):
        start = design["pins"].get(f"scan_in[{chain}]")
        if start is None or start["net"] is None:
            check.fail(f"scan_in[{chain}] drives nothing")
            continue
        net, order, end = start["net"], [], None
        while True:
            reached = next_loads(net)
            ports = [pin for inst, pin in reached if inst == "PIN" and pin.startswith("scan_out")]
            data = [inst for inst, pin in reached if inst != "PIN"]
            if len(data) > 1:
                check.fail(f"chain {chain} forks after {len(order)} flip-flops")
                break
            if data:
                flop = data[0]
                if flop in chained:
                    check.fail(f"chain {chain} loops back to {flop}")
                    break
                chained.add(flop)
                order.append(flop)
                net = net_of.get((flop, "Q"))
                if net is None:
                    check.fail(f"chain {chain} stops at {flop}, whose Q is unconnected")
                    break
                continue
            end = ports[0] if ports else None
            break
        if end != f"scan_out[{chain}]":
            check.fail(f"chain {chain} ends at {end}, not scan_out[{chain}]")
        if not order:
            check.fail(f"chain {chain} holds no flip-flops")
            continue
        if META.search(order[-1]):
            check.fail(f"chain {chain} ends on the synchronizer stage {order[-1]}")
        domains = {clock_port(flop) for flop in order}
        want = scan["domains"][chain] if chain < len(scan["domains"]) else None
        if domains != {want}:
            check.fail(f"chain {chain} holds flip-flops of {sorted(map(str, domains))}, not only {want}")
        if want == "core_clk":
            core_lengths.append(len(order))
        check.note(f"chain {chain}: {len(order)} flip-flops on {want}")
    extra = [pin for pin in design["pins"] if pin.startswith("scan_in[")]
    if len(extra) != scan["chains"]:
        check.fail(f"{len(extra)} scan inputs for {scan['chains']} chains")
    if spares:
        idle = sorted(name for name in flops - chained if name.startswith(spares))
        on_chains = sorted(name for name in chained if name.startswith(spares))
        if on_chains:
            check.fail(f"{len(on_chains)} spare flip-flops lie on a chain, such as {on_chains[0]}")
        check.note(f"{len(idle)} spare flip-flops on no chain")
        flops = {name for name in flops if not name.startswith(spares)}
    if flops - chained:
        missing = sorted(flops - chained)
        check.fail(f"{len(missing)} scan flip-flops lie on no chain, such as {missing[0]}")
    if core_lengths and (max(core_lengths) - min(core_lengths)) > max(1, scan["balance"] * min(core_lengths)):
        check.fail(f"core chains are unbalanced: {core_lengths}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--legal", action="store_true", help="also require every cell placed outside the keep-outs")
    parser.add_argument("--spares", metavar="PREFIX", help="flip-flops named so are spares and stay off the chains")
    args = parser.parse_args()

    settings = load_settings(args.settings)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    sizes = read_lef_sizes(args.lef)
    pins_of = read_lef_pins(args.lef)
    design = read_def(args.def_file)
    check = Checker()

    # Settings against the specification's limits
    signal = [METAL.index(layer) for layer in settings["layers"]["signal"]]
    routing = [METAL.index(layer) for layer in settings["layers"]["routing"]]
    if settings["layers"]["signal"][1] != limits["routing"]["top_layer"]:
        check.fail(f"signals may use layers up to {settings['layers']['signal'][1]}, the limit is "
                   f"{limits['routing']['top_layer']}")
    if not signal[0] <= routing[0] <= routing[1] <= signal[1]:
        check.fail(f"the router's layers {settings['layers']['routing']} leave {settings['layers']['signal']}")
    missing = sorted({component["master"] for component in design["components"].values()} - set(sizes))
    if missing:
        raise SystemExit(f"no LEF for {missing}")
    if not design["rows"]:
        raise SystemExit("the DEF has no rows")
    core = [min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[0] + row[2] for row in design["rows"]),
            max(row[1] for row in design["rows"]) + sizes_row_height(args.lef)]
    lanes = sum(1 for name in design["pins"] if name.startswith("view_valid"))

    check_outline(check, design, settings, sizes, core)
    check_macros(check, design, settings, sizes, core, lanes, args.legal)
    check_pins(check, design, settings, core, lanes)
    check_scan(check, design, settings, sizes, pins_of, args.spares)

    for note in check.notes:
        print(f"note: {note}")
    for fault in check.faults:
        print(f"FAIL {fault}")
    print(f"floorplan check: {'FAIL' if check.faults else 'PASS'}, {len(check.faults)} faults")
    sys.exit(1 if check.faults else 0)


def sizes_row_height(lef_paths):
    for path in lef_paths:
        match = re.search(r"^SITE\s+\S+.*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)", Path(path).read_text(), re.M | re.S)
        if match:
            return float(match.group(1))
    raise SystemExit("no SITE in the LEF files")


if __name__ == "__main__":
    main()
