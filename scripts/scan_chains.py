#!/usr/bin/env python3
"""Scan chains of a stitched netlist: length, clock and inversions of each, for the shift simulation."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

from netlist import Connectivity, Netlist, ReadError, evaluate, read_cells


def single_input(cell):
    """'buffer' or 'inverter' for a one-input logic cell, else None."""
    if cell.sequential or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    pin = cell.inputs[0]
    function = cell.function.get(cell.outputs[0])
    if function is None:
        return None
    values = (evaluate(function, {pin: 0}), evaluate(function, {pin: 1}))
    return {(0, 1): "buffer", (1, 0): "inverter"}.get(values)


def source(connectivity, net):
    """What drives a net through buffers and inverters: (kind, name, inversions)."""
    inversions = 0
    for _ in range(10000):
        if net is None:
            return "open", None, inversions
        value = connectivity.constant(net)
        if value is not None:
            return "constant", str(value), inversions
        driver = connectivity.driver.get(net)
        if driver is None:
            return "open", net, inversions
        if driver[0] == "port":
            return "port", driver[1], inversions
        instance, pin = driver
        cell = connectivity.cells[connectivity.netlist.instances[instance].cell]
        passing = single_input(cell)
        if passing:
            inversions += passing == "inverter"
            net = connectivity.net(instance, cell.inputs[0])
            continue
        if cell.scan_data and cell.kind == "ff":
            return "flop", instance, inversions + (cell.function.get(pin) == "IQN")
        return "cell", f"{instance} ({cell.name})", inversions
    raise ReadError(f"a loop of buffers drives {net}")


def clock_port(connectivity, instance, pin):
    """The port whose clock reaches a clock pin through buffers, inverters and clock gates."""
    net = connectivity.net(instance, pin)
    for _ in range(1000):
        kind, name, _ = source(connectivity, net)
        if kind == "port":
            return name
        if kind != "cell":
            return None
        gate = name.split(" ")[0]
        cell = connectivity.cells[connectivity.netlist.instances[gate].cell]
        if cell.kind != "latch" or not cell.clock_pins:
            return None
        net = connectivity.net(gate, sorted(cell.clock_pins)[0])
    return None


def trace(connectivity, chains):
    """Each chain from its scan output back to where it starts, and the scan flip-flops on no chain."""
    cells = connectivity.cells
    netlist = connectivity.netlist
    scan_flops = {name for name, instance in netlist.instances.items()
                  if cells[instance.cell].scan_data and cells[instance.cell].kind == "ff"}
    found = []
    placed = {}
    for chain in range(chains):
        output = f"scan_out[{chain}]"
        if output not in netlist.port_bits.get("scan_out", []):
            raise ReadError(f"{netlist.path}: no port {output}")
        flops = []
        inversions = 0
        kind, name, passed = source(connectivity, netlist.resolve(output))
        inversions += passed
        while kind == "flop":
            if name in placed or name in flops:
                raise ReadError(f"{netlist.path}: {name} is reached twice, from chain {placed.get(name, chain)} "
                                f"and chain {chain}")
            flops.append(name)
            cell = cells[netlist.instances[name].cell]
            kind, name, passed = source(connectivity, connectivity.net(name, cell.scan_data))
            inversions += passed
        start = f"{kind} {name}"
        if kind == "open" and name is None:
            start = f"the open pin {flops[-1]}.{cells[netlist.instances[flops[-1]].cell].scan_data}" if flops \
                else f"the open port {output}"
        flops.reverse()
        for flop in flops:
            placed[flop] = chain
        found.append({"chain": chain, "flops": flops, "start": start, "inversions": inversions})
    loose = sorted(scan_flops - placed.keys())
    return found, loose


def open_link(netlist_path, instance, pin, copy):
    """A copy of the netlist with one pin of one instance left open."""
    text = Path(netlist_path).read_text()
    escaped = "\\" + instance + " " if re.search(r"[^\w]", instance) else instance
    start = text.find(escaped + " (")
    if start < 0:
        start = text.find(escaped + "(")
    if start < 0:
        raise ReadError(f"{netlist_path}: instance {instance} not found in the text")
    end = text.index(");", start)
    body = text[start:end]
    changed = re.sub(rf"\.{pin}\s*\((?:[^()]|\\\S+)*?\)", f".{pin}()", body, count=1)
    if changed == body:
        raise ReadError(f"{netlist_path}: {instance} has no pin {pin}")
    Path(copy).write_text(text[:start] + changed + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="floorplan settings with the [scan] table")
    parser.add_argument("--json", help="chains as JSON")
    parser.add_argument("--plusargs", help="chain lengths and inversions for the shift simulation")
    parser.add_argument("--open-link", metavar="CASE", help="write a copy with the link that CASE names left open")
    parser.add_argument("--copy", help="the copy for --open-link")
    parser.add_argument("--spares", metavar="PREFIX", help="flip-flops named so are spares and stay off the chains")
    args = parser.parse_args()

    try:
        scan = tomllib.loads(Path(args.settings).read_text())["scan"]
        cells = read_cells(args.liberty)
        netlist = Netlist(args.netlist)
        connectivity = Connectivity(netlist, cells)
        chains, loose = trace(connectivity, scan["chains"])
    except (ReadError, KeyError, OSError, ValueError) as error:
        print(f"scan chains: cannot read: {error}")
        return 2

    if args.open_link:
        case = tomllib.loads(Path(args.open_link).read_text())
        flops = chains[case["chain"]]["flops"]
        if not args.copy or not 0 <= case["link"] < len(flops):
            print(f"scan chains: {args.open_link} names no link of chain {case['chain']} ({len(flops)} flip-flops)")
            return 2
        flop = flops[case["link"]]
        pin = cells[netlist.instances[flop].cell].scan_data
        open_link(args.netlist, flop, pin, args.copy)
        print(f"scan chains: {args.copy} has {flop}.{pin} open (chain {case['chain']}, link {case['link']})")
        return 0

    faults = []
    for chain in chains:
        flops = chain["flops"]
        domain = scan["domains"][chain["chain"]]
        clocks = sorted({str(clock_port(connectivity, flop, sorted(cells[netlist.instances[flop].cell].clock_pins)[0]))
                         for flop in flops})
        chain["clocks"] = clocks
        print(f"chain {chain['chain']}: {len(flops)} flip-flops on {', '.join(clocks) or 'no clock'}, "
              f"from {chain['start']}, {chain['inversions']} inversions")
        if chain["start"] != f"port scan_in[{chain['chain']}]":
            faults.append(f"chain {chain['chain']} starts at {chain['start']}, not at scan_in[{chain['chain']}]")
        if clocks != [domain]:
            faults.append(f"chain {chain['chain']} is clocked by {', '.join(clocks)}, not by {domain} alone")
        if not flops:
            faults.append(f"chain {chain['chain']} holds no flip-flop")
    spares = []
    if args.spares:
        spares = [flop for flop in loose if flop.startswith(args.spares)]
        loose = [flop for flop in loose if not flop.startswith(args.spares)]
        chained = [flop for chain in chains for flop in chain["flops"] if flop.startswith(args.spares)]
        if chained:
            faults.append(f"{len(chained)} spare flip-flops lie on a chain, such as {', '.join(chained[:3])}")
        print(f"scan chains: {len(spares)} spare flip-flops on no chain")
    if loose:
        faults.append(f"{len(loose)} scan flip-flops lie on no chain, such as {', '.join(loose[:3])}")
    print(f"scan chains: {sum(len(chain['flops']) for chain in chains)} flip-flops on {len(chains)} chains, "
          f"{len(loose)} on none")

    if args.json:
        found = {"netlist": args.netlist, "chains": chains, "loose": loose, "spares": spares}
        Path(args.json).write_text(json.dumps(found, indent=1) + "\n")
    if args.plusargs:
        words = []
        for chain in chains:
            words.append(f"+length{chain['chain']}={len(chain['flops'])}")
            words.append(f"+invert{chain['chain']}={chain['inversions'] % 2}")
        Path(args.plusargs).write_text("\n".join(words) + "\n")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
