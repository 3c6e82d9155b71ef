#!/usr/bin/env python3
"""SRAM inputs of a gate-level netlist: every flip-flop that reaches one must have no live asynchronous reset or set."""

import argparse
import json
import sys
from pathlib import Path

from netlist import Connectivity, Netlist, ReadError, evaluate, read_cells


def fan_in(connectivity, net):
    """Sources of a net through combinational cells: flip-flops, latches, macros, ports, constants and open nets."""
    cells = connectivity.cells
    instances = connectivity.netlist.instances
    found = {"state": set(), "macro": set(), "port": set(), "constant": set(), "open": set()}
    seen = set()
    waiting = [net]
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        value = connectivity.constant(net)
        if value is not None:
            found["constant"].add(value)
            continue
        driver = connectivity.driver.get(net)
        if driver is None:
            found["open"].add(net)
            continue
        if driver[0] == "port":
            found["port"].add(driver[1])
            continue
        instance = driver[0]
        cell = cells[instances[instance].cell]
        if cell.kind == "macro":
            found["macro"].add(instance)
        elif cell.sequential:
            found["state"].add(instance)
        else:
            for pin in cell.inputs:
                waiting.append(connectivity.net(instance, pin))
    return found


def live_controls(connectivity, instance):
    """The asynchronous clear and preset of a state element that are not held inactive by a constant."""
    cell = connectivity.cells[connectivity.netlist.instances[instance].cell]
    live = []
    for name, expression in (("clear", cell.clear), ("preset", cell.preset)):
        if not expression:
            continue
        values = {pin: connectivity.constant(connectivity.net(instance, pin)) for pin in cell.inputs}
        if evaluate(expression, values) != 0:
            pins = [pin for pin in cell.inputs if pin in expression]
            nets = [str(connectivity.net(instance, pin)) for pin in pins]
            live.append(f"{name} {'/'.join(pins)} on {', '.join(nets)}")
    return live


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--resets", nargs="*", default=[], help="reset ports, which must reach no SRAM input")
    parser.add_argument("--json", help="each SRAM input bit and what reaches it")
    args = parser.parse_args()

    try:
        cells = read_cells(args.liberty)
        netlist = Netlist(args.netlist)
        connectivity = Connectivity(netlist, cells)
    except (ReadError, OSError) as error:
        print(f"SRAM inputs: cannot read: {error}")
        return 2

    macros = sorted(name for name, instance in netlist.instances.items() if cells[instance.cell].kind == "macro")
    if not macros:
        print(f"SRAM inputs: {args.netlist} holds no SRAM")
        return 2

    faults = []
    table = {}
    checked = {}
    for macro in macros:
        cell = cells[netlist.instances[macro].cell]
        flops = set()
        ports = set()
        bits = 0
        for pin in cell.inputs:
            if pin in cell.clock_pins:
                continue
            width = cell.width[pin]
            for name in [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width)]:
                bits += 1
                found = fan_in(connectivity, connectivity.net(macro, name))
                table[f"{macro}/{name}"] = {kind: sorted(map(str, items)) for kind, items in found.items() if items}
                flops |= found["state"]
                ports |= found["port"]
                for net in sorted(found["open"]):
                    faults.append(f"{macro}/{name} is reached by the undriven net {net}")
                for port in sorted(found["port"]):
                    if port.split("[")[0] in args.resets:
                        faults.append(f"{macro}/{name} is reached by the reset port {port} through logic alone")
        for flop in sorted(flops):
            if flop not in checked:
                checked[flop] = live_controls(connectivity, flop)
            for control in checked[flop]:
                faults.append(f"{flop} ({netlist.instances[flop].cell}) reaches {macro} and has a live {control}")
        note = f", ports {', '.join(sorted(ports))}" if ports else ""
        print(f"{macro} ({cell.name}): {bits} input bits, {len(flops)} flip-flops or latches{note}")

    print(f"SRAM inputs: {len(macros)} SRAMs, {len(checked)} flip-flops or latches in their fan-in, "
          f"{sum(1 for live in checked.values() if live)} with a live asynchronous reset or set")
    if args.json:
        Path(args.json).write_text(json.dumps(table, indent=1) + "\n")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
