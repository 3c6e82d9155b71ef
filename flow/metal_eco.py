"""Revision 2 as a metal-only change on release 2.0's routed DEF: query, spare choice, edit and splice."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_spares import Design, Unreadable  # noqa: E402

BUFFER = re.compile(r"sg13g2_(buf|dlygate|inv)_")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|lgcp|slgcp)")
UPPER_LAYERS = ("Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
TIE_PINS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}


class Stop(Exception):
    pass


# LEF: wire widths and the cells' Metal1 pin shapes

def read_widths(technology_lef):
    text = Path(technology_lef).read_text()
    widths = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"TYPE\s+ROUTING", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            widths[name] = round(float(width.group(1)) * 1000)
    return widths


def read_pin_shapes(cell_lefs):
    shapes = {}
    for path in cell_lefs:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            macro, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                layer = None
                boxes = []
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer == "Metal1":
                        boxes.append([round(float(value) * 1000) for value in words[1:5]])
                    elif words[:1] == ["POLYGON"] and layer == "Metal1":
                        points = [round(float(value) * 1000) for value in words[1:]]
                        xs, ys = points[0::2], points[1::2]
                        boxes.append([min(xs), min(ys), max(xs), max(ys)])
                pins[pin.group(1)] = boxes
            shapes[macro] = {"size": (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)),
                             "pins": pins}
    return shapes


def place_box(box, x, y, size, orient):
    x1, y1, x2, y2 = box
    width, height = size
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    if orient == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orient == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    raise Stop(f"orientation {orient} is not handled")


# DEF: the NETS section as statements that can be written back

class Net:
    def __init__(self, statement):
        head, _, wiring = statement.partition("+ ROUTED")
        self.raw_name = re.match(r"\s*-\s+(\S+)", head).group(1)
        self.name = self.raw_name.replace("\\", "")
        self.pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
        self.attributes = " ".join("+ " + part.strip() for part in head.split("+")[1:] if part.strip())
        self.paths = [path.strip() for path in wiring.split(" NEW ")] if wiring else []
        self.paths = [" ".join(path.split()) for path in self.paths if path.strip()]
        self.changed = False

    def text(self):
        lines = ["    - " + self.raw_name + " " + " ".join(f"( {inst} {pin} )" for inst, pin in self.pins)]
        if self.attributes:
            lines[0] += " " + self.attributes
        for index, path in enumerate(self.paths):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + path)
        return "\n".join(lines) + " ;"


def split_nets(text):
    match = re.search(r"^NETS\s+(\d+)\s*;\n(.*?)^END NETS", text, re.M | re.S)
    if not match:
        raise Stop("the DEF has no NETS section")
    statements = [part for part in re.split(r";\s*\n(?=\s*-\s)", match.group(2)) if part.strip()]
    statements[-1] = statements[-1].rstrip().rstrip(";")
    nets = [Net(statement) for statement in statements]
    if len(nets) != int(match.group(1)):
        raise Stop(f"{len(nets)} of {match.group(1)} nets read")
    return match, nets


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Wiring as elements: a segment, a via or a patch, each one path of the DEF

def via_layers(name):
    match = re.match(r"Via(\d)_", name)
    if not match:
        raise Stop(f"via {name} is not a signal via")
    level = int(match.group(1))
    return f"Metal{level}", f"Via{level}", f"Metal{level + 1}"


def parse_path(path):
    words = path.split()
    layer = words[0]
    rest = [word for word in words[1:] if word != "TAPER"]
    points = []
    position = 0
    element = None
    while position < len(rest):
        if rest[position] == "(":
            end = rest.index(")", position)
            values = rest[position + 1:end]
            if element == "rect":
                element = ("rect", layer, points[0], tuple(int(value) for value in values))
            else:
                x = points[-1][0] if values[0] == "*" and points else int(values[0])
                y = points[-1][1] if values[1] == "*" and points else int(values[1])
                points.append((x, y))
            position = end + 1
        elif rest[position] == "RECT":
            element = "rect"
            position += 1
        else:
            if len(points) != 1:
                raise Stop(f"via after {len(points)} points in '{path}'")
            bottom, cut, top = via_layers(rest[position])
            if bottom != layer:
                raise Stop(f"via {rest[position]} on {layer} in '{path}'")
            return ("via", cut, points[0], (bottom, top))
        if isinstance(element, tuple):
            return element
    if len(points) == 2:
        return ("segment", layer, points[0], points[1])
    raise Stop(f"path '{path}' is not one segment, via or patch")


def is_upper(element):
    return element[1] in UPPER_LAYERS


def element_nodes(element):
    kind = element[0]
    if kind == "segment":
        return [(element[1], *element[2]), (element[1], *element[3])]
    if kind == "via":
        bottom, top = element[3]
        return [(bottom, *element[2]), (top, *element[2])]
    return [(element[1], *element[2])]


def element_layers(element):
    if element[0] == "via":
        return {element[1]}
    return {element[1]}


def on_segment(node, element):
    if element[0] != "segment" or node[0] != element[1]:
        return False
    (x1, y1), (x2, y2) = element[2], element[3]
    x, y = node[1], node[2]
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


def inside(node, box, margin=0):
    return box[0] - margin <= node[1] <= box[2] + margin and box[1] - margin <= node[2] <= box[3] + margin


class Wiring:
    """One net's paths as elements, with the Metal1 pin shapes of its instances."""

    def __init__(self, net, pin_boxes):
        self.net = net
        self.elements = [parse_path(path) for path in net.paths]
        self.alive = [True] * len(self.elements)
        self.pin_boxes = pin_boxes

    def touching(self, node, skip=None):
        found = []
        for index, element in enumerate(self.elements):
            if not self.alive[index] or index == skip:
                continue
            if element[0] == "rect":
                continue
            if node in element_nodes(element) or on_segment(node, element):
                found.append(index)
        return found

    def attached(self, boxes):
        found = []
        for index, element in enumerate(self.elements):
            if not self.alive[index]:
                continue
            for node in element_nodes(element):
                if node[0] == "Metal1" and any(inside(node, box) for box in boxes):
                    found.append(index)
                    break
        return found

    def pin_node(self, node, pins):
        return node[0] == "Metal1" and any(inside(node, box) for pin in pins for box in self.pin_boxes[pin])

    def cut(self, pin, prune, removed):
        """Remove the wiring at a pin, and with prune the branch that then dangles, and report each piece."""
        boxes = self.pin_boxes[pin]
        start = [index for index in self.attached(boxes)
                 if self.elements[index][0] == "via" or self.elements[index][1] == "Metal1"]
        remaining_pins = [other for other in self.pin_boxes if other != pin]
        frontier = []
        for index in start:
            self.alive[index] = False
            removed.append((self.net.name, self.net.paths[index]))
            frontier.extend(element_nodes(self.elements[index]))
        while prune and frontier:
            node = frontier.pop()
            for index in self.touching(node):
                element = self.elements[index]
                if is_upper(element):
                    continue
                free = [end for end in element_nodes(element)
                        if not self.touching(end, skip=index) and not self.pin_node(end, remaining_pins)]
                if free:
                    self.alive[index] = False
                    removed.append((self.net.name, self.net.paths[index]))
                    frontier.extend(element_nodes(element))
        for index, element in enumerate(self.elements):
            if self.alive[index] and element[0] == "rect" and not self.touching(element_nodes(element)[0]):
                self.alive[index] = False
                removed.append((self.net.name, self.net.paths[index]))
        if not start and self.elements:
            raise Stop(f"no wire of {self.net.name} lands on {pin[0]}/{pin[1]}")
        self.net.paths = [path for index, path in enumerate(self.net.paths) if self.alive[index]]
        self.elements = [element for index, element in enumerate(self.elements) if self.alive[index]]
        self.alive = [True] * len(self.elements)
        self.net.changed = True

    def connected(self, pins):
        """True if the wiring joins every given pin into one tree."""
        parent = list(range(len(self.elements)))

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        for index, element in enumerate(self.elements):
            if element[0] == "rect":
                continue
            for node in element_nodes(element):
                for other in self.touching(node, skip=index):
                    parent[root(other)] = root(index)
        groups = set()
        for pin in pins:
            hits = self.attached(self.pin_boxes[pin])
            if not hits:
                return False
            groups.add(root(hits[0]))
        return len(groups) <= 1


# The change

def build(args):
    settings = tomllib.loads(Path(args.settings).read_text())
    design = Design(args.definition, [args.technology_lef, *args.cell_lefs])
    widths = read_widths(args.technology_lef)
    shapes = read_pin_shapes(args.cell_lefs)
    text = Path(args.definition).read_text()
    nets_match, nets = split_nets(text)
    by_name = {net.name: net for net in nets}
    components = design.components

    def centre(inst):
        box = design.box(inst)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def master(inst):
        return components[inst]["master"]

    def pin_boxes(inst, pin):
        component = components[inst]
        cell = shapes[master(inst)]
        x, y = round(component["x"] * 1000), round(component["y"] * 1000)
        return [place_box(box, x, y, cell["size"], component["orient"]) for box in cell["pins"][pin]]

    def wiring(name):
        net = by_name[name]
        boxes = {}
        for inst, pin in design.nets[name]:
            if inst != "PIN":
                boxes[(inst, pin)] = pin_boxes(inst, pin)
        return Wiring(net, boxes)

    def driver_cell(net):
        found = design.driver.get(net)
        return found

    # Registers by name, ring copies by their data source
    count_prefix = settings["core"]["count"]
    core_registers = sorted((name for name in components if name.startswith(count_prefix + "[")),
                            key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    if len(core_registers) != 16:
        raise Stop(f"{len(core_registers)} registers named {count_prefix}[*], not 16")
    snapshot_prefix = settings["core"]["snapshot"]
    ring_registers = []
    for bit in range(16):
        snapshot = [name for name in components if name.startswith(f"{snapshot_prefix}[{bit}]")]
        if len(snapshot) != 1:
            raise Stop(f"no single snapshot register for bit {bit}")
        loads = []
        queue = [(design.net_of[(snapshot[0], "Q")], False)]
        while queue:
            net, inverted = queue.pop()
            for inst, pin in design.loads(net):
                if inst == "PIN":
                    continue
                if BUFFER.match(master(inst)):
                    output = design.net_of[(inst, design.signal_pins(master(inst), "OUTPUT")[0])]
                    queue.append((output, inverted != master(inst).startswith("sg13g2_inv")))
                elif (pin == "D" and not inverted and inst.startswith(settings["ring"]["unit"] + ".")
                      and design.is_register(master(inst))):
                    loads.append(inst)
        if len(loads) != 1:
            raise Stop(f"snapshot bit {bit} reaches {len(loads)} ring registers")
        ring_registers.append(loads[0])

    # Combinational cones of a register's data input, with the depth of each net
    def cone(register):
        depth = {}
        start = design.net_of[(register, "D")]
        queue = [(start, 0)]
        while queue:
            net, level = queue.pop(0)
            if net in depth:
                continue
            depth[net] = level
            source = driver_cell(net)
            if source is None or source[0] == "PIN":
                continue
            cell = master(source[0])
            if SEQUENTIAL.match(cell) or cell in TIE_PINS or design.sizes[cell][2] == "BLOCK":
                continue
            for pin in design.signal_pins(cell, "INPUT"):
                queue.append((design.net_of[(source[0], pin)], level + 1))
        return depth

    def register_output(net):
        source = driver_cell(net)
        return source is not None and source[0] != "PIN" and SEQUENTIAL.match(master(source[0]))

    # The increment enable: the net nearest the count registers that every one of their data cones holds
    cones = [cone(register) for register in core_registers]
    common = set(cones[0]).intersection(*cones[1:])
    common = [net for net in common if not register_output(net)]
    if not common:
        raise Stop("the count registers' cones share no net")
    enable = min(common, key=lambda net: (sum(depth[net] for depth in cones), net))
    in_cones = set().union(*cones)
    for load_inst, _ in design.loads(enable):
        outputs = [design.net_of.get((load_inst, pin)) for pin in design.signal_pins(master(load_inst), "OUTPUT")]
        if not any(output in in_cones for output in outputs):
            raise Stop(f"the enable {enable} also drives {load_inst}, outside the count")

    # The set term: the net nearest overrun seen whose cone holds every ring copy, and not overrun seen itself
    seen = settings["ring"]["seen"]
    seen_register = [name for name in components if name.startswith(seen + "$")]
    if len(seen_register) != 1:
        raise Stop(f"no single register {seen}")
    seen_register = seen_register[0]
    seen_net = design.net_of[(seen_register, "Q")]
    ring_nets = {design.net_of[(register, "Q")] for register in ring_registers}
    qualifiers = [design.net_of[(name, "Q")] for name in components
                  if any(name.startswith(prefix + "$") for prefix in settings["ring"]["qualifiers"])]
    if len(qualifiers) != 2:
        raise Stop(f"{len(qualifiers)} qualifier registers found, not 2")
    seen_cone = cone(seen_register)
    candidates = []
    for net, level in seen_cone.items():
        if level == 0:
            continue
        inner = {}
        queue = [net]
        while queue:
            current = queue.pop()
            if current in inner:
                continue
            inner[current] = True
            source = driver_cell(current)
            if source is None or source[0] == "PIN" or register_output(current):
                continue
            cell = master(source[0])
            if cell in TIE_PINS:
                continue
            queue.extend(design.net_of[(source[0], pin)] for pin in design.signal_pins(cell, "INPUT"))
        if ring_nets <= set(inner) and set(qualifiers) <= set(inner) and seen_net not in inner:
            candidates.append((level, net))
    if not candidates:
        raise Stop("no net of overrun seen's cone holds the ring copies and the qualifiers")
    set_term = min(candidates)[1]

    # Revision pairs: each value tie cell with the abutted tie cell of the other polarity
    revision = []
    for bit, name in enumerate(settings["revision"]["value"]):
        box = design.box(name)
        neighbours = [other for other in components if master(other) in TIE_PINS and master(other) != master(name)
                      and other != name and design.box(other)
                      and abs(design.box(other)[1] - box[1]) < 0.01
                      and (abs(design.box(other)[0] - box[2]) < 0.01 or abs(design.box(other)[2] - box[0]) < 0.01)]
        if len(neighbours) != 1:
            raise Stop(f"{name} has {len(neighbours)} abutted tie cells of the other polarity")
        revision.append((name, neighbours[0]))

    # Metal2 wires of every net by 20 um square, to find the spares whose pins another net's wire covers
    bucket = 20000
    metal2 = {}
    for net in nets:
        for path in net.paths:
            if not path.startswith("Metal2 (") or "RECT" in path:
                continue
            element = parse_path(path)
            if element[0] != "segment":
                continue
            half = widths["Metal2"] // 2
            (x1, y1), (x2, y2) = element[2], element[3]
            box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            for column in range(box[0] // bucket, box[2] // bucket + 1):
                for row in range(box[1] // bucket, box[3] // bucket + 1):
                    metal2.setdefault((column, row), []).append((net.name, box))

    def covered(name, pins):
        """True if a Metal2 wire of a net other than the spare's tie net lies over one of its pins."""
        own = {design.net_of.get((name, pin)) for pin in pins}
        for pin in pins:
            for box in pin_boxes(name, pin):
                for column in range(box[0] // bucket, box[2] // bucket + 1):
                    for row in range(box[1] // bucket, box[3] // bucket + 1):
                        for net, wire in metal2.get((column, row), []):
                            if net not in own and wire[0] < box[2] and box[0] < wire[2] and wire[1] < box[3] \
                                    and box[1] < wire[3]:
                                return True
        return False

    # Spares that are still free: inputs on their cluster's tie cells, outputs open, and no other net's Metal2
    # over the pins that a change would use
    prefix = settings["spares"]["prefix"]
    spare_pattern = re.compile(rf"^{prefix}(c\d+)_(\w+?)_(\d+)$")
    clusters = {}
    free = {}
    diodes = {}
    for name in components:
        match = spare_pattern.match(name)
        if not match:
            continue
        cluster, kind, _ = match.groups()
        clusters.setdefault(cluster, []).append(centre(name))
        if kind == "diode":
            if (name, "A") not in design.net_of:
                diodes.setdefault(cluster, []).append(name)
            continue
        if kind in ("tielo", "tiehi", "flop"):
            continue
        outputs = design.signal_pins(master(name), "OUTPUT")
        inputs = design.signal_pins(master(name), "INPUT")
        open_outputs = all((name, pin) not in design.net_of or len(design.nets[design.net_of[(name, pin)]]) == 1
                           for pin in outputs)
        tied = all(design.driver.get(design.net_of.get((name, pin)), ("", ""))[0].startswith(f"{prefix}{cluster}_tie")
                   for pin in inputs)
        used_pins = outputs + [pin for pin in inputs if pin in settings["pins"].get(kind, [])]
        if open_outputs and tied and not covered(name, used_pins):
            free.setdefault(cluster, []).append((kind, name))
    cluster_centre = {cluster: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                      for cluster, points in clusters.items()}

    macros = [design.box(name) for name, component in components.items()
              if design.sizes[component["master"]][2] == "BLOCK" and design.box(name)]
    halo = settings["spares"]["macro_halo"]

    def route_length(a, b):
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        low_x, high_x = sorted((a[0], b[0]))
        low_y, high_y = sorted((a[1], b[1]))
        for box in macros:
            x1, y1, x2, y2 = box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo
            if x1 < high_x and low_x < x2 and y1 < high_y and low_y < y2:
                length += 2 * min(x2 - max(low_x, x1), min(high_x, x2) - x1,
                                  y2 - max(low_y, y1), min(high_y, y2) - y1)
        return length

    roles = settings["roles"]

    def take(role, points):
        kinds = roles[role]
        best = None
        for cluster, spares in free.items():
            options = [spare for spare in spares if spare[0] in kinds]
            if not options:
                continue
            options.sort(key=lambda spare: (kinds.index(spare[0]), spare[1]))
            cost = sum(route_length(cluster_centre[cluster], point) for point in points)
            if best is None or cost < best[0]:
                best = (cost, cluster, options[0])
        if best is None:
            raise Stop(f"no free spare for a {role} gate")
        _, cluster, spare = best
        free[cluster].remove(spare)
        return spare[1], spare[0]

    # Gates as (instance, role, {pin: net}, output net); new nets get names under the change's prefix
    new_prefix = settings["change"]["prefix"]
    gates = []
    new_nets = []
    position = {}

    def new_net(name):
        full = f"{new_prefix}{name}"
        new_nets.append(full)
        return full

    def pair_up(inputs):
        """Pairs of (net, point) by nearness, greedily from the westmost."""
        left = sorted(inputs, key=lambda item: (item[1][0], item[1][1]))
        pairs = []
        while len(left) > 1:
            first = left.pop(0)
            partner = min(left, key=lambda item: route_length(first[1], item[1]))
            left.remove(partner)
            pairs.append((first, partner))
        return pairs, left

    def gate(role, inputs, output_name, sink=None):
        points = [point for _, point in inputs] + ([sink] if sink else [])
        inst, kind = take(role, points)
        pins = settings["pins"][kind]
        connection = {pins[index]: net for index, (net, _) in enumerate(inputs)}
        output = new_net(output_name) if output_name else None
        gates.append({"inst": inst, "kind": kind, "role": role, "inputs": connection,
                      "output_pin": settings["outputs"][kind], "output": output})
        position[inst] = centre(inst)
        return output, centre(inst)

    def and_tree(name, inputs, qualifier=None, sink=None):
        """An AND of the inputs from two-input spares: NAND, NOR, AND2, then the last level."""
        level = inputs
        nands = []
        pairs, odd = pair_up(level)
        if odd:
            raise Stop(f"{name}: an odd number of inputs")
        for index, pair in enumerate(pairs):
            nands.append(gate("nand", list(pair), f"{name}_nand_{index}"))
        qualified = gate("nand", qualifier, f"{name}_qualify") if qualifier else None
        nors = []
        pairs, odd = pair_up(nands)
        for index, pair in enumerate(pairs):
            nors.append(gate("nor", list(pair), f"{name}_nor_{index}"))
        ands = []
        pairs, odd = pair_up(nors)
        for index, pair in enumerate(pairs):
            ands.append(gate("and", list(pair), f"{name}_and_{index}"))
        if qualified is None:
            return gate("and", ands, f"{name}_all_ones", sink)
        not_all = gate("nand", ands, f"{name}_not_all_ones", sink)
        return gate("nor", [not_all, qualified], f"{name}_all_ones", sink)

    def loads_of(net):
        return [(inst, pin) for inst, pin in design.loads(net) if inst != "PIN"]

    # Core: every count bit into the detector, and the enable gated in front of its loads
    enable_loads = loads_of(enable)
    enable_sink = tuple(sum(centre(inst)[axis] for inst, _ in enable_loads) / len(enable_loads) for axis in (0, 1))
    core_inputs = [(design.net_of[(register, "Q")], centre(register)) for register in core_registers]
    core_all = and_tree("core", core_inputs, sink=enable_sink)
    core_gate_net, _ = gate("or", [(enable, enable_sink), core_all], "core_enable_gated", enable_sink)

    # Ring: every copy bit and both qualifiers, and the set term gated in front of its load
    set_loads = loads_of(set_term)
    set_sink = tuple(sum(centre(inst)[axis] for inst, _ in set_loads) / len(set_loads) for axis in (0, 1))
    ring_inputs = [(design.net_of[(register, "Q")], centre(register)) for register in ring_registers]
    qualifier_inputs = [(net, centre(design.driver[net][0])) for net in qualifiers]
    ring_all = and_tree("ring", ring_inputs, qualifier=qualifier_inputs, sink=set_sink)
    ring_gate_net, _ = gate("or", [(set_term, set_sink), ring_all], "ring_set_gated", set_sink)

    # Diodes on the nets that keep a long wire but lose the gate area that held its antenna ratio
    diode_nets = {"enable": (enable, core_gate_net), "set": (set_term, ring_gate_net)}
    for key in settings["change"]["diodes"]:
        net, gated = diode_nets[key]
        gate_inst = next(item["inst"] for item in gates if item["output"] == gated)
        near = centre(gate_inst)
        options = [(route_length(cluster_centre[cluster], near), cluster) for cluster, names in diodes.items() if names]
        if not options:
            raise Stop(f"no free antenna diode for {net}")
        cluster = min(options)[1]
        diode = sorted(diodes[cluster]).pop(0)
        diodes[cluster].remove(diode)
        gates.append({"inst": diode, "kind": "diode", "role": "antenna", "inputs": {"A": net},
                      "output_pin": [], "output": None, "open": True})

    # Loads on every net that the change taps
    tapped = {}
    for item in gates:
        for net in item["inputs"].values():
            if not net.startswith(new_prefix):
                tapped[net] = tapped.get(net, 0) + 1
    limit = settings["change"]["max_loads"]
    for net, extra in tapped.items():
        before = len(loads_of(net))
        if net in (enable, set_term):
            before -= len(loads_of(net))
        if before + extra > limit:
            raise Stop(f"{net} would carry {before + extra} loads, over {limit}")

    # Edits: spares off their ties, then the taps, the new nets and the moved pins
    removed = []
    route = {}
    touched = set()

    def route_spec(net):
        return route.setdefault(net, {"pins": [], "anchor": None})

    def detach(inst, pin, prune, check=True):
        net = design.net_of[(inst, pin)]
        wire = wiring(net)
        wire.cut((inst, pin), prune, removed)
        remaining = [member for member in wire.pin_boxes if member != (inst, pin)]
        if check and len(remaining) > 1 and not wire.connected(remaining):
            raise Stop(f"cutting {inst}/{pin} splits {net}")
        by_name[net].pins = [(i, p) for i, p in by_name[net].pins if (i.replace("\\", ""), p) != (inst, pin)]
        design.nets[net] = [member for member in design.nets[net] if member != (inst, pin)]
        del design.net_of[(inst, pin)]
        touched.add(net)
        return net

    def attach(inst, pin, net):
        if net in by_name:
            by_name[net].pins.append((escape(inst), pin))
            by_name[net].changed = True
        else:
            created = Net(f"- {escape(net)} ( {escape(inst)} {pin} ) + USE SIGNAL")
            created.changed = True
            nets.append(created)
            by_name[net] = created
        design.nets.setdefault(net, []).append((inst, pin))
        design.net_of[(inst, pin)] = net

    for item in gates:
        if item.get("open"):
            continue
        for pin in item["inputs"]:
            detach(item["inst"], pin, prune=True)
    for item in gates:
        for pin, net in item["inputs"].items():
            attach(item["inst"], pin, net)
            spec = route_spec(net)
            spec["pins"].append((item["inst"], pin))
        for pin in item["output_pin"]:
            attach(item["inst"], pin, item["output"])
            route_spec(item["output"])["pins"].append((item["inst"], pin))

    # A used cluster's tie net runs its trunk on Metal2 over the inputs of the spares that it holds, so the change
    # cannot reach a used input beside it. The tie net is routed again whole, on Metal1 to Metal3 as before.
    for net in sorted(touched):
        wire = wiring(net)
        removed.extend((net, path) for path in wire.net.paths)
        wire.net.paths = []
        wire.net.changed = True
        route_spec(net)["pins"].extend(member for member in design.nets[net] if member[0] != "PIN")
    ties = sorted(touched)

    # The gated loads move from the old net to the gate's output
    for old, new, loads in ((enable, core_gate_net, enable_loads), (set_term, ring_gate_net, set_loads)):
        for inst, pin in loads:
            detach(inst, pin, prune=True, check=False)
            attach(inst, pin, new)
            route_spec(new)["pins"].append((inst, pin))
        remaining = [member for member in design.nets[old] if member[0] != "PIN"
                     and member not in route_spec(old)["pins"]]
        if len(remaining) > 1 and not wiring(old).connected(remaining):
            raise Stop(f"moving the loads of {old} splits it")

    # Revision bits 0 and 1: the net takes the other tie cell as its driver
    for bit in settings["revision"]["bits"]:
        value, other = revision[bit]
        net = design.net_of[(value, TIE_PINS[master(value)])]
        other_pin = TIE_PINS[master(other)]
        other_net = design.net_of[(other, other_pin)]
        detach(value, TIE_PINS[master(value)], prune=True)
        detach(other, other_pin, prune=True)
        attach(other, other_pin, net)
        attach(value, TIE_PINS[master(value)], other_net)
        route_spec(net)["pins"].append((other, other_pin))

    # A routed net's new branch joins its old wiring at the wire or via on Metal2 or Metal3 nearest its new pins.
    # The router cannot reach a pin that a held via already covers. A net left with no wiring is joined at its
    # nearest kept pin.
    for net, spec in route.items():
        if net.startswith(new_prefix) or net in ties:
            continue
        old_pins = [member for member in design.nets[net] if member not in spec["pins"] and member[0] != "PIN"]
        points = [centre(inst) for inst, _ in spec["pins"]]
        target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        nearest = min(old_pins, key=lambda member: route_length(centre(member[0]), target))
        wire = wiring(net)
        options = []
        for element in wire.elements:
            if element[0] == "segment" and element[1] in ("Metal2", "Metal3"):
                half = widths[element[1]] // 2
                (x1, y1), (x2, y2) = element[2], element[3]
                box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                middle = ((box[0] + box[2]) / 2000, (box[1] + box[3]) / 2000)
                options.append((route_length(middle, target), element[1], box))
            elif element[0] == "via":
                for layer in element[3]:
                    if layer in ("Metal2", "Metal3"):
                        half = widths[layer] // 2
                        x, y = element[2]
                        options.append((route_length((x / 1000, y / 1000), target), layer,
                                        (x - half, y - half, x + half, y + half)))
        if not options:
            spec["anchor"] = {"pin": nearest}
            continue
        _, layer, box = min(options)
        spec["anchor"] = {"layer": layer, "box": box}

    upper = [(net, path) for net, path in removed if path.split()[0] in UPPER_LAYERS
             or re.search(r"\bVia[3-9]_", path)]
    if upper:
        raise Stop("the change would remove wires on Via3 or above: " + "; ".join(f"{n}: {p}" for n, p in upper))

    # Nets left with no pin are dropped
    kept = [net for net in nets if net.pins]
    dropped = [net.name for net in nets if not net.pins]
    body = "\n".join(net.text() for net in kept) + "\n"
    patched = text[:nets_match.start()] + f"NETS {len(kept)} ;\n" + body + text[nets_match.end(2):]
    Path(args.out_def).write_text(patched)

    # Route data for the scratch session
    lines = ["# Written by flow/metal_eco.py: the nets that the change routes, their pins and anchors"]
    lines.append("set change_routes {")
    for net, spec in sorted(route.items()):
        pins = " ".join(f"{{{inst} {pin}}}" for inst, pin in spec["pins"])
        anchor = spec["anchor"]
        if anchor is None:
            anchor_text = "{}"
        elif "pin" in anchor:
            anchor_text = f"{{pin {{{anchor['pin'][0]} {anchor['pin'][1]}}}}}"
        else:
            anchor_text = f"{{wire {anchor['layer']} {{{' '.join(str(value) for value in anchor['box'])}}}}}"
        lines.append(f"    {{{net}}} {{{{{pins}}} {anchor_text}}}")
    lines.append("}")
    Path(args.out_routes).write_text("\n".join(lines) + "\n")

    # Report
    report = ["# Written by flow/metal_eco.py from " + args.definition, ""]
    report.append(f"increment enable: {enable} (loads {', '.join(f'{i}/{p}' for i, p in enable_loads)})")
    report.append(f"set term: {set_term} (loads {', '.join(f'{i}/{p}' for i, p in set_loads)})")
    report.append("core count registers: " + " ".join(core_registers))
    report.append("ring copy registers: " + " ".join(ring_registers))
    report.append("qualifiers: " + " ".join(qualifiers))
    for bit in settings["revision"]["bits"]:
        report.append(f"revision bit {bit}: {revision[bit][0]} -> {revision[bit][1]}")
    report.append("")
    for item in gates:
        connection = " ".join(f"{pin}={net}" for pin, net in item["inputs"].items())
        cluster = spare_pattern.match(item["inst"]).group(1)
        output = f" {'/'.join(item['output_pin'])}={item['output']}" if item["output"] else ""
        report.append(f"spare {item['inst']} {item['kind']} {cluster} {item['role']} {connection}{output}")
    report.append("")
    for cluster in sorted({spare_pattern.match(item["inst"]).group(1) for item in gates}):
        left = {}
        for kind, _ in free[cluster]:
            left[kind] = left.get(kind, 0) + 1
        left["diode"] = len(diodes.get(cluster, []))
        report.append(f"left in {cluster}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left.items())))
    report.append("")
    change_nets = sorted(set(route) | touched)
    for net in change_nets:
        kind = "new" if net.startswith(new_prefix) else "tie, routed again" if net in ties else "touched"
        report.append(f"net {net} {kind}")
    for name in dropped:
        report.append(f"dropped {name}")
    for net, path in removed:
        report.append(f"removed {net}: {path}")
    report.append("")
    report.append(f"{len(gates)} spares used, {len(change_nets)} nets in the change "
                  f"({sum(1 for net in change_nets if net.startswith(new_prefix))} new), "
                  f"{len(removed)} wire pieces removed, none on Via3 or above")
    Path(args.report).write_text("\n".join(report) + "\n")
    print(report[-1])
    return 0


def splice(args):
    """Each routed net's new wiring from the scratch DEF, added to the patched DEF's net."""
    _, routed = split_nets(Path(args.routed).read_text())
    routed = {net.name: net for net in routed if net.paths}
    names = set()
    for line in Path(args.routes).read_text().splitlines():
        match = re.match(r"\s+\{(\S+)\} \{", line)
        if match:
            names.add(match.group(1))
    missing = sorted(names - set(routed))
    if missing:
        raise Stop(f"{len(missing)} nets of the change have no wiring in the scratch DEF: {', '.join(missing[:5])}")
    text = Path(args.definition).read_text()
    match, nets = split_nets(text)
    added = 0
    for net in nets:
        if net.name in names:
            upper = [path for path in routed[net.name].paths if path.split()[0] in UPPER_LAYERS
                     or re.search(r"\bVia[3-9]_", path)]
            if upper:
                raise Stop(f"{net.name} was routed above Metal3: {upper[0]}")
            net.paths += routed[net.name].paths
            added += len(routed[net.name].paths)
    body = "\n".join(net.text() for net in nets) + "\n"
    Path(args.out_def).write_text(text[:match.start()] + f"NETS {len(nets)} ;\n" + body + text[match.end(2):])
    print(f"splice: {added} wire pieces added to {len(names)} nets")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    edit = commands.add_parser("edit")
    edit.add_argument("--def", dest="definition", required=True)
    edit.add_argument("--technology-lef", required=True)
    edit.add_argument("--cell-lefs", nargs="+", required=True)
    edit.add_argument("--settings", required=True)
    edit.add_argument("--out-def", required=True)
    edit.add_argument("--out-routes", required=True)
    edit.add_argument("--report", required=True)
    join = commands.add_parser("splice")
    join.add_argument("--def", dest="definition", required=True)
    join.add_argument("--routed", required=True)
    join.add_argument("--routes", required=True)
    join.add_argument("--out-def", required=True)
    args = parser.parse_args()
    try:
        return build(args) if args.command == "edit" else splice(args)
    except (Stop, Unreadable) as error:
        print(f"metal change: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
