#!/usr/bin/env python3
"""Functional patch of a routed design: the changed registers' fan-in cones, from two syntheses onto the layout."""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import Connectivity, Netlist, ReadError, read_cells  # noqa: E402

sys.setrecursionlimit(200000)

POINT_PINS = {"data": "D"}
POINT_KIND = {pin: kind for kind, pin in POINT_PINS.items()}
INVERTER = "sg13g2_inv_2"
TIE_CELLS = {0: ("sg13g2_tielo", "L_LO"), 1: ("sg13g2_tiehi", "L_HI")}
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
DIODE = "sg13g2_antennanp"


def register_key(name):
    """A register's name without the suffix that synthesis gives its kind of flip-flop."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def database_name(name):
    """The layout database's name of a netlist name: brackets inside escaped names carry a backslash."""
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", name)
    if match:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


class NetValues:
    """A value for every net of a synthesis, computed once from its driver back to the leaves."""

    def __init__(self, cells):
        self.cells = cells
        self.memo = {}

    def net(self, connectivity, net):
        memo_key = (id(connectivity), net)
        if memo_key not in self.memo:
            self.memo[memo_key] = self._compute(connectivity, net)
        return self.memo[memo_key]

    def _compute(self, connectivity, net):
        if net is None:
            return self.leaf(("open",))
        value = connectivity.constant(net)
        if value is not None:
            return self.constant(value)
        source = connectivity.driver.get(net)
        if source is None:
            return self.leaf(("undriven", net))
        if source[0] == "port":
            return self.leaf(("port", source[1]))
        instance = connectivity.netlist.instances[source[0]]
        cell = self.cells[instance.cell]
        if cell.sequential:
            return self.leaf(("leaf", register_key(instance.name), source[1]))
        inputs = {pin: self.net(connectivity, connectivity.net(instance.name, pin)) for pin in cell.inputs}
        return self.gate(instance, cell, source[1], inputs)


class Structure(NetValues):
    """Structural identity of every net of both syntheses: equal numbers for equal logic from equal leaves."""

    def __init__(self, cells):
        super().__init__(cells)
        self.numbers = {}
        self.keys = []

    def leaf(self, key):
        if key not in self.numbers:
            self.numbers[key] = len(self.numbers)
            self.keys.append(key)
        return self.numbers[key]

    def constant(self, value):
        return self.leaf(("constant", value))

    def gate(self, instance, cell, pin, inputs):
        function = re.sub(r"\s+", "", cell.function.get(pin, instance.cell))
        function = re.sub(r"\((\w+)\)", r"\1", function)
        # Buffers and inverter pairs are seen through, and drive strengths are alike, since the two syntheses
        # buffer differently.
        if function in inputs:
            return inputs[function]
        if function.startswith("!") and function[1:] in inputs:
            inner = self.keys[inputs[function[1:]]]
            if inner[0] == "not":
                return inner[1]
            return self.leaf(("not", inputs[function[1:]]))
        return self.leaf(("gate", function, tuple(sorted(inputs.items()))))


class Signatures(NetValues):
    """Values of every net under the same random values of the leaves in both syntheses, one bit a pattern."""

    WIDTH = 4096
    MASK = (1 << WIDTH) - 1

    def __init__(self, cells):
        super().__init__(cells)
        self.functions = {}

    def leaf(self, key):
        digest = hashlib.sha256(repr(key).encode()).digest()
        value = int.from_bytes(digest, "big")
        while value.bit_length() < self.WIDTH + 256:
            digest = hashlib.sha256(digest).digest()
            value = (value << 256) | int.from_bytes(digest, "big")
        return value & self.MASK

    def constant(self, value):
        return self.MASK if value else 0

    def function(self, text):
        if text not in self.functions:
            python = re.sub(r"[A-Za-z_]\w*", lambda match: f"values['{match.group()}']", text)
            python = python.replace("!", "~").replace("*", "&").replace("+", "|")
            python = re.sub(r"(?<![\w'])([01])(?![\w'])", lambda match: "mask" if match.group(1) == "1" else "0",
                            python)
            self.functions[text] = eval(f"lambda values, mask: ({python}) & mask")  # noqa: S307
        return self.functions[text]

    def gate(self, instance, cell, pin, inputs):
        if pin not in cell.function:
            return self.leaf(("leaf", register_key(instance.name), pin))
        return self.function(re.sub(r"\s+", "", cell.function[pin]))(inputs, self.MASK)


def read_placement(path):
    """Instance origins and port pin points of a DEF, in database units."""
    places = {}
    ports = {}
    section = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[words[1]] = (int(match.group(1)), int(match.group(2)))
        elif section == "PINS":
            if words[0] == "-":
                current = words[1]
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                ports[current] = (int(match.group(1)), int(match.group(2)))
    return places, ports


class Patch:
    def __init__(self, args):
        self.cells = read_cells(args.liberty)
        self.base = Connectivity(Netlist(args.base_synth), self.cells)
        self.new = Connectivity(Netlist(args.synth), self.cells)
        self.layout = Connectivity(Netlist(args.base_final), self.cells)
        self.places, self.port_places = read_placement(args.base_def)
        settings = tomllib.loads(Path(args.settings).read_text())
        self.scan_swap = settings["scan"]["swap"]
        self.structure = Structure(self.cells)
        self.points = []
        if args.points:
            self.points = sorted({line.strip() for line in Path(args.points).read_text().splitlines()
                                  if line.strip()})

        # Loads of every net of the layout
        self.loads = {}
        for instance in self.layout.netlist.instances.values():
            cell = self.cells[instance.cell]
            for pin in cell.inputs:
                net = self.layout.net(instance.name, pin)
                if net is not None:
                    self.loads.setdefault(net, []).append((instance.name, pin))
        self.port_loads = {}
        for name, direction in self.layout.netlist.ports.items():
            if direction == "output":
                for bit in self.layout.netlist.port_bits[name]:
                    self.port_loads.setdefault(self.layout.netlist.resolve(bit), []).append(bit)

        self.base_nets = {}
        for net in list(self.base.driver) + ["1'b0", "1'b1"]:
            self.base_nets.setdefault(self.structure.net(self.base, net), []).append(net)
        self.signatures = Signatures(self.cells)
        self.base_signatures = {}
        for net in self.base.driver:
            self.base_signatures.setdefault(self.signatures.net(self.base, net), []).append(net)
        self.structural_only = set()
        if args.structural_only and Path(args.structural_only).exists():
            self.structural_only = set(Path(args.structural_only).read_text().split())
        self.plain = False

        self.created = {}
        self.inverters = {}
        self.matched = 0
        self.clock_members = {}
        self.cell_order = []
        self.new_nets = {}
        self.connections = []
        self.reconnected = []
        self.ties = {}

    # Structure of a net of either synthesis
    def number(self, connectivity, net):
        return self.structure.net(connectivity, net)

    def leaves(self, connectivity):
        return {name: instance for name, instance in connectivity.netlist.instances.items()
                if self.cells[instance.cell].sequential}

    # The layout's net for a net of the base's synthesis, or None where the layout lost its driver
    def layout_net(self, base_net):
        source = self.base.driver.get(base_net)
        if source is None:
            return None
        if source[0] == "port":
            net = self.layout.netlist.resolve(source[1])
            loads = self.loads.get(net, [])
            if len(loads) == 1 and BUFFERS.match(self.layout.netlist.instances[loads[0][0]].cell):
                return self.layout.net(loads[0][0], "X")
            return net
        if source[0] not in self.layout.netlist.instances:
            return None
        return self.layout.net(*source)

    # Net of the patched synthesis, resolved to a layout net or to a new one
    def resolve(self, net):
        # Logic that the base holds too is taken from the layout, through any buffer that stands there.
        number = self.number(self.new, net)
        for base_net in self.base_nets.get(number, []):
            if base_net.startswith("1'b"):
                continue
            found = self.layout_net(base_net)
            if found is not None:
                return ("layout", found)
        # Else logic of the same function, where random patterns set it both ways often enough that a match
        # by chance is unlikely. Equivalence proves the whole change, and a cone that it finds wrong is copied
        # gate for gate in the next round.
        signature = self.signatures.net(self.new, net)
        ones = bin(signature).count("1")
        if not self.plain and 64 <= ones <= Signatures.WIDTH - 64:
            for base_net in self.base_signatures.get(signature, []):
                found = self.layout_net(base_net)
                if found is not None:
                    self.matched += 1
                    return ("layout", found)
            # The complement of a base net, through one new inverter beside that net's driver
            for base_net in self.base_signatures.get(signature ^ Signatures.MASK, []):
                found = self.layout_net(base_net)
                if found is not None:
                    self.matched += 1
                    return ("new", self.inverter(found))
        value = self.new.constant(net)
        if value is not None:
            return ("new", self.tie(value))
        source = self.new.driver[net]
        if source[0] == "port":
            raise ReadError(f"port {source[1]} of the patched design has no net in the layout")
        if register_key(source[0]) in self.base_keys:
            raise ReadError(f"register {source[0]} of the base has no net in the layout")
        self.create(source[0])
        return ("new", self.new_nets[(source[0], source[1])])

    def inverter(self, layout_net):
        name = f"eco_inverter_{len(self.inverters)}"
        if layout_net not in self.inverters:
            self.inverters[layout_net] = name
            self.created[name] = {"master": INVERTER, "pins": {"A": ("layout", layout_net), "Y": ("new", f"{name}_Y")},
                                  "twin": None, "copy": name, "beside": layout_net}
            self.cell_order.append(name)
        return f"{self.inverters[layout_net]}_Y"

    def tie(self, value):
        if value not in self.ties:
            cell, pin = TIE_CELLS[value]
            name = f"eco_tie_{value}"
            net = f"eco_tie_{value}_net"
            self.created[name] = {"master": cell, "pins": {pin: ("new", net)}, "twin": None, "copy": name}
            self.cell_order.append(name)
            self.ties[value] = net
        return self.ties[value]

    def create(self, name):
        """A cell of the patched synthesis, copied with its fan-in; registers keep their names."""
        if name in self.created:
            return
        instance = self.new.netlist.instances[name]
        cell = self.cells[instance.cell]
        if cell.sequential:
            self.create_register(name)
            return
        copy = f"eco_{len(self.cell_order)}"
        record = {"master": instance.cell, "pins": {}, "twin": None, "source": name}
        self.created[name] = record
        self.cell_order.append(name)
        for pin in cell.outputs:
            self.new_nets[(name, pin)] = f"{copy}_{pin}"
            record["pins"][pin] = ("new", f"{copy}_{pin}")
        record["copy"] = copy
        for pin in cell.inputs:
            record["pins"][pin] = self.resolve(self.new.net(name, pin))

    def create_register(self, name):
        instance = self.new.netlist.instances[name]
        cell = self.cells[instance.cell]
        if instance.cell not in self.scan_swap:
            raise ReadError(f"new register {name} is a {instance.cell}, which has no scan twin")
        record = {"master": self.scan_swap[instance.cell], "pins": {}, "source": name, "copy": name}
        self.created[name] = record
        self.cell_order.append(name)
        for pin in cell.outputs:
            net = f"eco_{database_name(name)}_{pin}".replace("\\", "")
            net = re.sub(r"[^A-Za-z0-9_]", "_", net)
            self.new_nets[(name, pin)] = net
            record["pins"][pin] = ("new", net)
        record["twin"] = None
        record["clock_pins"] = sorted(cell.clock_pins)
        # Clock, reset and other pins that the register shares with its twin wait until the twin is chosen.
        record["deferred"] = []
        for pin in cell.inputs:
            if pin in cell.clock_pins:
                continue
            if pin != "D":
                record["deferred"].append(pin)
                continue
            plain = self.plain
            self.plain = plain or f"{name}:{POINT_KIND[pin]}" in self.structural_only
            record["pins"][pin] = self.resolve(self.new.net(name, pin))
            self.plain = plain

    # Placement targets: the mean of each new cell's placed neighbours, repeated so that chains settle
    def place(self):
        owners = {}
        users = {}
        for name, record in self.created.items():
            outputs = self.cells[record["master"]].outputs
            for pin, (kind, net) in record["pins"].items():
                if kind == "new":
                    (owners if pin in outputs else users).setdefault(net, []).append(name)
        layout_users = {}
        for instance, _, (kind, net) in self.reconnected:
            if kind == "new" and database_name(instance) in self.places:
                layout_users.setdefault(net, []).append(self.places[database_name(instance)])

        def layout_points(net):
            source = self.layout.driver.get(net)
            if source and source[0] != "port" and database_name(source[0]) in self.places:
                return [self.places[database_name(source[0])]]
            if source and source[0] == "port" and source[1] in self.port_places:
                return [self.port_places[source[1]]]
            return [self.places[database_name(instance)] for instance, _ in self.loads.get(net, [])
                    if database_name(instance) in self.places][:8]

        # A cell goes to the weighted mean of the pins on its nets, each net weighing one over its pin count
        # less one, so that a wide net such as the blank bit's pulls little and a gate stays beside the base
        # nets that it reads.
        layout_fanout = {}
        for record in self.created.values():
            for pin, (kind, net) in record["pins"].items():
                if kind == "layout":
                    layout_fanout[net] = layout_fanout.get(net, 0) + 1
        points = {}
        for _ in range(8):
            for name in self.cell_order:
                record = self.created[name]
                total_x = total_y = total_weight = 0.0
                for pin, (kind, net) in record["pins"].items():
                    if kind == "layout":
                        others = layout_points(net)[:1]
                        count = len(self.loads.get(net, [])) + layout_fanout.get(net, 0)
                    else:
                        others = layout_users.get(net, []) + [points[other] for other in
                                                              owners.get(net, []) + users.get(net, [])
                                                              if other != name and other in points]
                        count = len(layout_users.get(net, [])) + len(owners.get(net, [])) + len(users.get(net, [])) - 1
                    if not others:
                        continue
                    weight = 1.0 / max(1, count) / len(others)
                    for x, y in others:
                        total_x += weight * x
                        total_y += weight * y
                        total_weight += weight
                if record.get("beside"):
                    points[name] = layout_points(record["beside"])[0]
                elif total_weight:
                    points[name] = (int(total_x / total_weight), int(total_y / total_weight))
                    # A new register goes beside its twin, whose clock leaf it shares.
                    if record.get("clock_pins") is not None:
                        twin = self.twin(name, points[name])
                        points[name] = self.places[database_name(self.base_name[twin])]
        missing = [name for name in self.cell_order if name not in points]
        if missing:
            raise ReadError(f"no placed neighbour for {', '.join(missing[:5])}")
        return points

    def run(self):
        base_leaves = {register_key(name): name for name in self.leaves(self.base)}
        self.base_keys = set(base_leaves)
        new_leaves = self.leaves(self.new)
        self.base_name = {name: base_leaves[register_key(name)] for name in new_leaves
                          if register_key(name) in base_leaves}
        removed = sorted(set(base_leaves) - {register_key(name) for name in new_leaves})
        if removed:
            raise ReadError(f"the patch removes registers, which this script does not handle: {removed[:5]}")

        # Changed pins: the compare points that equivalence found different in earlier rounds
        changed_pins = []
        for point in self.points:
            name, kind = point.rsplit(":", 1)
            if kind not in POINT_PINS:
                raise ReadError(f"compare point {point} is of a kind that this script does not patch")
            if name not in new_leaves:
                raise ReadError(f"compare point {point} names no register of the patched synthesis")
            if name not in self.base_name:
                continue
            if self.base_name[name] not in self.layout.netlist.instances:
                raise ReadError(f"register {self.base_name[name]} is not in the layout")
            changed_pins.append((name, POINT_PINS[kind]))

        for name, pin in changed_pins:
            self.plain = f"{name}:{POINT_KIND[pin]}" in self.structural_only
            reference = self.resolve(self.new.net(name, pin))
            self.reconnected.append((self.base_name[name], pin, reference))
        self.plain = False
        for name in sorted(set(new_leaves) - set(self.base_name)):
            self.create(name)

        points = self.place()
        self.registers_join(points)
        removed_cells, removed_nets = self.sweep()
        return changed_pins, points, removed_cells, removed_nets

    # The nearest register of the layout on the same clock net of the patched synthesis
    def twin(self, name, point):
        record = self.created[name]
        clock_pin = record["clock_pins"][0]
        clock_number = self.number(self.new, self.new.net(name, clock_pin))
        if clock_pin not in self.clock_members:
            self.clock_members[clock_pin] = {}
            for other, instance in self.new.netlist.instances.items():
                layout_name = self.base_name.get(other)
                if layout_name is None or layout_name not in self.layout.netlist.instances:
                    continue
                if clock_pin not in self.cells[instance.cell].clock_pins:
                    continue
                if self.layout.net(layout_name, "SCD") is None or database_name(layout_name) not in self.places:
                    continue
                number = self.number(self.new, self.new.net(other, clock_pin))
                self.clock_members[clock_pin].setdefault(number, []).append(other)
        candidates = []
        for other in self.clock_members[clock_pin].get(clock_number, []):
            x, y = self.places[database_name(self.base_name[other])]
            candidates.append((abs(x - point[0]) + abs(y - point[1]), other))
        if not candidates:
            raise ReadError(f"no register of the layout shares the clock of {name}")
        return min(candidates)[1]

    # New registers join the clock net, scan enable and chain of their twin
    def registers_join(self, points):
        for name in self.cell_order:
            record = self.created[name]
            if record.get("clock_pins") is None:
                continue
            clock_pin = record["clock_pins"][0]
            twin_new = self.twin(name, points[name])
            twin = self.base_name[twin_new]
            record["twin"] = twin
            record["pins"][clock_pin] = ("layout", self.layout.net(twin, clock_pin))
            for pin in record["deferred"]:
                net = self.new.net(name, pin)
                if self.number(self.new, net) == self.number(self.new, self.new.net(twin_new, pin)):
                    record["pins"][pin] = ("layout", self.layout.net(twin, pin))
                else:
                    record["pins"][pin] = self.resolve(net)
            record["pins"]["SCE"] = ("layout", self.layout.net(twin, "SCE"))
            # The new register goes into the chain just ahead of its twin.
            record["pins"]["SCD"] = ("layout", self.layout.net(twin, "SCD"))
            self.reconnected.append((twin, "SCD", record["pins"]["Q"]))

    # Cells of the layout that drive nothing once the changed pins have moved
    def sweep(self):
        loads = {net: list(users) for net, users in self.loads.items()}
        for instance, pin, _ in self.reconnected:
            net = self.layout.net(instance, pin)
            loads[net] = [user for user in loads.get(net, []) if user != (instance, pin)]
        used = set()
        for record in self.created.values():
            for kind, net in record["pins"].values():
                if kind == "layout":
                    used.add(net)
        for _, _, (kind, net) in self.reconnected:
            if kind == "layout":
                used.add(net)

        removed_cells = []
        removed_nets = []
        queue = sorted({self.layout.net(instance, pin) for instance, pin, _ in self.reconnected})
        while queue:
            net = queue.pop()
            if net is None or net in used or net in self.port_loads:
                continue
            if any(self.layout.netlist.instances[user].cell != DIODE for user, _ in loads.get(net, [])
                   if user not in removed_cells):
                continue
            source = self.layout.driver.get(net)
            if source is None or source[0] == "port":
                continue
            instance = self.layout.netlist.instances[source[0]]
            cell = self.cells[instance.cell]
            if cell.sequential or source[0] in removed_cells:
                continue
            outputs = [self.layout.net(source[0], pin) for pin in cell.outputs]
            if any(output != net and (output in used or [user for user in loads.get(output, [])
                                                         if user[0] not in removed_cells])
                   for output in outputs if output is not None):
                continue
            removed_cells.append(source[0])
            for user, _ in loads.get(net, []):
                if self.layout.netlist.instances[user].cell == DIODE and user not in removed_cells:
                    removed_cells.append(user)
            removed_nets += [output for output in outputs if output is not None]
            for pin in cell.inputs:
                input_net = self.layout.net(source[0], pin)
                if input_net is None:
                    continue
                loads[input_net] = [user for user in loads.get(input_net, []) if user != (source[0], pin)]
                queue.append(input_net)
        return removed_cells, removed_nets


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--base-final", required=True, help="the routed base's netlist")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--points", help="compare points found different, one a line")
    parser.add_argument("--structural-only", help="compare points whose cones take no logic matched by function")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        patch = Patch(args)
        changed_pins, points, removed_cells, removed_nets = patch.run()
    except (ReadError, KeyError, OSError) as error:
        print(f"eco cones: {error}", file=sys.stderr)
        return 1

    # Data for the layout script
    lines = ["# Functional patch written by flow/eco_cones.py; do not edit", ""]
    cells = []
    nets = set()
    for name in patch.cell_order:
        record = patch.created[name]
        x, y = points[name]
        cells.append(f"    {{{tcl_word(database_name(record['copy']))} {record['master']} {x} {y}}}")
    lines.append("set eco_cells {")
    lines += cells
    lines.append("}")
    connections = []
    for name in patch.cell_order:
        record = patch.created[name]
        for pin, (kind, net) in sorted(record["pins"].items()):
            target = database_name(net)
            if kind == "new":
                nets.add(target)
            connections.append(f"    {{{tcl_word(database_name(record['copy']))} {pin} {tcl_word(target)}}}")
    for instance, pin, (kind, net) in patch.reconnected:
        target = database_name(net)
        if kind == "new":
            nets.add(target)
        connections.append(f"    {{{tcl_word(database_name(instance))} {pin} {tcl_word(target)}}}")
    lines.append("set eco_nets {")
    lines += [f"    {tcl_word(net)}" for net in sorted(nets)]
    lines.append("}")
    lines.append("set eco_connections {")
    lines += connections
    lines.append("}")
    lines.append("set eco_removed_cells {")
    lines += [f"    {tcl_word(database_name(name))}" for name in removed_cells]
    lines.append("}")
    lines.append("set eco_removed_nets {")
    lines += [f"    {tcl_word(database_name(name))}" for name in removed_nets]
    lines.append("}")
    touched = {database_name(patch.layout.net(instance, pin)) for instance, pin, _ in patch.reconnected}
    touched |= {database_name(net) for record in patch.created.values()
                for kind, net in record["pins"].values() if kind == "layout"}
    touched -= {database_name(name) for name in removed_nets}
    lines.append("set eco_touched_nets {")
    lines += [f"    {tcl_word(net)}" for net in sorted(touched)]
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    # Report
    registers = [name for name in patch.cell_order if patch.created[name].get("clock_pins") is not None]
    gates = [name for name in patch.cell_order if name not in registers]
    digest = hashlib.sha256(Path(args.tcl).read_bytes()).hexdigest()[:16]
    report = [
        f"changed register pins {len(changed_pins)}",
        f"new registers {len(registers)}",
        f"new gates {len(gates)}",
        f"nets matched by function {patch.matched}",
        f"removed cells {len(removed_cells)}",
        f"removed nets {len(removed_nets)}",
        f"touched layout nets {len(touched)}",
        f"patch data {digest}",
        "",
        "changed pins:",
    ]
    report += [f"  {instance} {pin}" for instance, pin in changed_pins]
    report.append("new registers (twin, whose clock net, scan enable and chain place they share):")
    report += [f"  {name} {patch.created[name]['master']} twin {patch.created[name]['twin']}" for name in registers]
    report.append("removed cells:")
    report += [f"  {name}" for name in removed_cells]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:8]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
