"""Holds the hand-off views to the same ports: names, directions and widths in the LEF, Liberty and netlists against
the DEF, and each LEF pin's layer, rectangle and edge against the DEF's pin."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

from views import ReadError, edge_of, read_def, read_lef, read_liberty, read_verilog


def buses(ports):
    """{name: (lowest, highest)} of the bused ports, {name: None} of the single ones."""
    found = {}
    for bit in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        if not match:
            found[bit] = None
            continue
        index = int(match.group(2))
        low, high = found.get(match.group(1)) or (index, index)
        found[match.group(1)] = (min(low, index), max(high, index))
    return found


def compare_ports(view, ports, reference):
    faults = []
    have, want = buses(ports), buses(reference)
    for name in sorted(set(want) | set(have)):
        if name not in have:
            faults.append(f"{view} lacks port {name}")
        elif name not in want:
            faults.append(f"{view} has port {name}, which the DEF lacks")
        elif have[name] != want[name]:
            def width(span):
                return "single" if span is None else f"[{span[1]}:{span[0]}]"
            faults.append(f"{view} gives {name} as {width(have[name])}, the DEF as {width(want[name])}")
    for bit in sorted(set(ports) & set(reference)):
        if ports[bit] != reference[bit]:
            faults.append(f"{view} gives {bit} as {ports[bit]}, the DEF as {reference[bit]}")
    for bit in sorted(set(reference) - set(ports)):
        base = bit.split("[")[0]
        if base in have and have[base] == want[base]:
            faults.append(f"{view} lacks bit {bit}")
    return faults


def shapes_text(shapes):
    return "; ".join(f"{layer} {box[0] / 1000:g},{box[1] / 1000:g} {box[2] / 1000:g},{box[3] / 1000:g}"
                     for layer, box in sorted(shapes))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="netlist without supply ports")
    parser.add_argument("--supply-netlist", required=True, help="netlist with supply ports")
    parser.add_argument("--top", required=True)
    parser.add_argument("--config", help="sign-off configuration whose [power] sources the taps must hold")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        die, def_pins = read_def(args.def_path)
        name, size, lef_pins, obstructions = read_lef(args.lef, args.top)
        models = [(path, read_liberty(path, args.top)) for path in args.liberty]
        plain = read_verilog(args.netlist, args.top)
        supplied = read_verilog(args.supply_netlist, args.top)
        sources = tomllib.loads(Path(args.config).read_text())["power"]["sources"] if args.config else {}
    except (ReadError, OSError, KeyError, ValueError) as error:
        print(f"handoff ports: cannot read: {error}")
        return 2

    reference = {pin.name: pin.direction for pin in def_pins.values() if not pin.supply}
    supplies = sorted(pin.name for pin in def_pins.values() if pin.supply)
    faults = []

    # Ports of every view
    lef_signals = {pin.name: pin.direction for pin in lef_pins.values() if not pin.supply}
    faults += compare_ports(f"LEF {args.lef}", lef_signals, reference)
    for path, (ports, pg_pins) in models:
        faults += compare_ports(f"Liberty {path}", ports, reference)
        faults += [f"Liberty {path} lacks the supply pin {net}" for net in supplies if net not in pg_pins]
    faults += compare_ports(f"netlist {args.netlist}", plain, reference)
    faults += [f"netlist {args.netlist} has the supply port {net}" for net in supplies if net in plain]
    faults += compare_ports(f"netlist {args.supply_netlist}",
                            {bit: way for bit, way in supplied.items() if bit not in supplies}, reference)
    faults += [f"netlist {args.supply_netlist} lacks the supply port {net}" for net in supplies if net not in supplied]

    # Outline, and each pin against the DEF: layer, rectangle and edge
    if size != (die[2] - die[0], die[3] - die[1]) or die[:2] != (0, 0):
        faults.append(f"LEF size {size[0] / 1000:g} x {size[1] / 1000:g} differs from the DEF's die")
    edges = {}
    for pin in def_pins.values():
        lef_pin = lef_pins.get(pin.name)
        if lef_pin is None:
            if pin.supply:
                faults.append(f"LEF lacks the supply pin {pin.name}")
            continue
        if lef_pin.use != pin.use:
            faults.append(f"LEF gives {pin.name} the use {lef_pin.use}, the DEF {pin.use}")
        if sorted(lef_pin.shapes) != sorted(pin.shapes):
            faults.append(f"LEF pin {pin.name} is {shapes_text(lef_pin.shapes)}, the DEF's {shapes_text(pin.shapes)}")
        for layer, box in lef_pin.shapes:
            edge = edge_of(box, die)
            if not pin.supply:
                if edge in (None, "corner"):
                    faults.append(f"LEF pin {pin.name} on {layer} is on no single edge of the die")
                edges[edge] = edges.get(edge, 0) + 1
            if any(shape_layer == layer and overlaps(box, blocked) for shape_layer, blocked in obstructions):
                faults.append(f"LEF pin {pin.name} on {layer} lies under an obstruction")
        for (layer, box), (_, def_box) in zip(sorted(lef_pin.shapes), sorted(pin.shapes)):
            if edge_of(box, die) != edge_of(def_box, die):
                faults.append(f"LEF pin {pin.name} is on the {edge_of(box, die)} edge, the DEF's on the "
                              f"{edge_of(def_box, die)}")
    extra = sorted(set(lef_pins) - set(def_pins))
    faults += [f"LEF has pin {pin}, which the DEF lacks" for pin in extra if lef_pins[pin].supply]

    # Taps: one source point in each supply pin, and no supply pin elsewhere
    for net, points in sources.items():
        shapes = lef_pins[net].shapes if net in lef_pins else []
        for layer, box in shapes:
            inside = [point for point in points if point[0] == layer and box[0] <= round(point[1] * 1000) <= box[2]
                      and box[1] <= round(point[2] * 1000) <= box[3]]
            if len(inside) != 1:
                faults.append(f"LEF pin {net} on {layer} at {box[0] / 1000:g},{box[1] / 1000:g} holds "
                              f"{len(inside)} taps")
        if len(shapes) != len(points):
            faults.append(f"LEF pin {net} has {len(shapes)} shapes for {len(points)} taps")

    lines = [f"FAIL {fault}" for fault in faults]
    lines.append(f"{len(reference)} signal bits on the edges {', '.join(f'{edge} {count}' for edge, count in sorted(edges.items(), key=str))}, "
                 f"supplies {' '.join(supplies)}; LEF, {len(models)} Liberty models and 2 netlists against the DEF")
    lines.append(f"handoff ports: {'FAIL' if faults else 'PASS'}")
    print("\n".join(lines))
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
