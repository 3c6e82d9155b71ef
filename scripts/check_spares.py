#!/usr/bin/env python3
"""Holds the spare clusters and revision tie cells of a DEF to the spare settings, and where these ask, each SRAM
clock pin to a leaf of its own on the clock that synthesis gives it."""

import argparse
import math
import re
import sys
import tomllib
from collections import defaultdict
from functools import partial
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from design_data import load_settings, read_def, read_lef_pins, read_lef_sizes  # noqa: E402
from netlist import Netlist, ReadError  # noqa: E402

RULES = ["mix", "ties", "free loads", "reach", "placement", "sram leaves", "change"]
CHANGE_RULES = ["change"]
# Rules that run only where the settings' check table switches them on, by the key given
SWITCHED_RULES = {"sram leaves": "sram_leaves"}
# Rules whose faults are few and each name one pin, so that all of them are listed
LISTED_RULES = ["sram leaves"]


class Unreadable(Exception):
    pass


def read_change(path):
    """The used spares and moved revision bits of a metal change's report."""
    used = {}
    bits = {}
    summaries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["spare"]:
            if len(words) < 6:
                raise Unreadable(f"change report line {number}: a spare without a connection")
            name, kind, cluster, role = words[1:5]
            pins = {}
            for word in words[5:]:
                pin, _, net = word.partition("=")
                if not pin or not net or pin in pins:
                    raise Unreadable(f"change report line {number}: unread connection '{word}'")
                pins[pin] = net
            if name in used:
                raise Unreadable(f"change report line {number}: {name} is used twice")
            used[name] = {"kind": kind, "cluster": cluster, "role": role, "pins": pins}
        elif words[:1] == ["revision"]:
            match = re.fullmatch(r"revision bit (\d+): (\S+) -> (\S+)", line.strip())
            if not match or int(match.group(1)) in bits:
                raise Unreadable(f"change report line {number}: unread revision line '{line.strip()}'")
            bits[int(match.group(1))] = (match.group(2), match.group(3))
        elif re.match(r"\d+ spares used\b", line):
            summaries.append(int(words[0]))

    # The closing count guards against a report cut short.
    if len(summaries) != 1:
        raise Unreadable(f"change report: {len(summaries)} lines count the spares used, not 1")
    if summaries[0] != len(used):
        raise Unreadable(f"change report: {len(used)} spare lines for {summaries[0]} spares used")
    if not used and not bits:
        raise Unreadable("change report: no spare and no revision bit")
    return {"used": used, "bits": bits}


def section_count(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    return int(match.group(1)) if match else 0


def tap_boxes(text, units):
    """Boxes of the supply pins on TopMetal1, in um."""
    match = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    boxes = []
    for statement in (match.group(1).split(";") if match else []):
        if not re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        for port in re.finditer(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                r".*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                statement, re.S):
            layer, x1, y1, x2, y2, x, y, orient = port.groups()
            if layer != "TopMetal1":
                continue
            if orient != "N":
                raise Unreadable(f"a supply pin in orientation {orient}")
            x, y = int(x), int(y)
            boxes.append(((x + int(x1)) / units, (y + int(y1)) / units, (x + int(x2)) / units, (y + int(y2)) / units))
    return boxes


class Design:
    """The DEF's cells, nets and keep-outs, with the LEF's sizes and pin directions."""

    def __init__(self, def_path, lef_paths):
        for path in [def_path, *lef_paths]:
            if not Path(path).is_file():
                raise Unreadable(f"{path} is missing")
        text = Path(def_path).read_text()
        self.sizes = read_lef_sizes(lef_paths)
        self.pins_of = read_lef_pins(lef_paths)
        design = read_def(def_path)
        self.components = design["components"]
        self.nets = design["nets"]
        self.block_pins = design["pins"]
        self.blockages = design["blockages"]
        self.rows = design["rows"]
        for name, parsed in (("COMPONENTS", self.components), ("NETS", self.nets)):
            if section_count(text, name) != len(parsed) or not parsed:
                raise Unreadable(f"{def_path}: {len(parsed)} of {section_count(text, name)} {name} read")
        unknown = sorted({component["master"] for component in self.components.values()} - set(self.sizes))
        if unknown:
            raise Unreadable(f"no LEF for {', '.join(unknown[:5])}")
        self.taps = tap_boxes(text, design["units"])
        self.net_of = {}
        self.driver = {}
        for net, members in self.nets.items():
            for inst, pin in members:
                self.net_of[(inst, pin)] = net
                if self.direction(inst, pin) == "drives":
                    self.driver[net] = (inst, pin)

    def direction(self, inst, pin):
        if inst == "PIN":
            return "drives" if self.block_pins.get(pin, {}).get("direction") == "INPUT" else "loads"
        master = self.components[inst]["master"]
        direction = self.pins_of[master].get(pin)
        if direction is None:
            raise Unreadable(f"{master} has no pin {pin} ({inst})")
        return "drives" if direction == "OUTPUT" else "loads"

    def loads(self, net):
        return [member for member in self.nets[net] if self.direction(*member) == "loads"]

    def signal_pins(self, master, direction):
        return [pin for pin, kind in self.pins_of[master].items()
                if kind == direction and pin not in ("VDD", "VSS")]

    def box(self, name):
        component = self.components[name]
        if component["x"] is None:
            return None
        width, height, _ = self.sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def is_register(self, master):
        _, _, kind = self.sizes[master]
        pins = self.pins_of[master]
        return kind != "BLOCK" and "CLK" in pins and pins.get("Q") == "OUTPUT"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Spares:
    """Spare cells by cluster and kind, and what each kind should hold."""

    def __init__(self, design, settings, change=None):
        self.settings = settings
        self.change = change
        self.used = change["used"] if change else {}
        kinds = settings["cluster"]["kinds"]
        ties = settings["ties"]
        self.tie_kinds = {ties["low"].replace("sg13g2_", ""): ("low", ties["low"]),
                          ties["high"].replace("sg13g2_", ""): ("high", ties["high"])}
        self.cell_of = {kind: spec["cell"] for kind, spec in kinds.items()}
        self.cell_of.update({kind: cell for kind, (_, cell) in self.tie_kinds.items()})
        pattern = re.compile(rf"^spare_(.+)_({'|'.join(map(re.escape, self.cell_of))})_(\d+)$")
        self.clusters = defaultdict(lambda: defaultdict(list))
        self.cluster_of = {}
        self.stray = []
        for name in sorted(design.components):
            if not name.startswith("spare_"):
                continue
            match = pattern.match(name)
            if match:
                self.clusters[match.group(1)][match.group(2)].append(name)
                self.cluster_of[name] = match.group(1)
            else:
                self.stray.append(name)
        self.names = {name for kinds_found in self.clusters.values() for names in kinds_found.values()
                      for name in names}

        # What each cluster should hold: the kinds' counts, and tie cells for their tied inputs
        self.expected = {kind: spec["count"] for kind, spec in kinds.items()}
        tied = {"low": 0, "high": 0}
        for kind, spec in kinds.items():
            if spec.get("open", False):
                continue
            for pin in design.signal_pins(spec["cell"], "INPUT"):
                if pin in ties["clock_pins"] and not spec.get("unclocked", False):
                    continue
                tied["high" if pin in ties["high_pins"] else "low"] += spec["count"]
        for kind, (polarity, _) in self.tie_kinds.items():
            self.expected[kind] = max(1, math.ceil(tied[polarity] / ties["loads_per_tie"]))

    def kind_of(self, name):
        return re.match(rf"^spare_.+_({'|'.join(map(re.escape, self.cell_of))})_\d+$", name).group(1)


def check_mix(design, spares, settings):
    faults = []
    for name in spares.stray:
        faults.append(f"{name} fits no kind")
    for cluster, found in sorted(spares.clusters.items()):
        for kind, count in spares.expected.items():
            if len(found.get(kind, [])) != count:
                faults.append(f"cluster {cluster} holds {len(found.get(kind, []))} {kind}, not {count}")
        for kind, names in found.items():
            for name in names:
                if design.components[name]["master"] != spares.cell_of[kind]:
                    faults.append(f"{name} is a {design.components[name]['master']}, not {spares.cell_of[kind]}")
    if not spares.clusters:
        faults.append("no spare cluster")
    revision = settings["revision"]
    ties = settings["ties"]
    present = 0
    for value, other in zip(revision["value"], revision["other"]):
        masters = []
        for name in (value, other):
            if name not in design.components:
                faults.append(f"no revision cell {name}")
            else:
                present += 1
                masters.append(design.components[name]["master"])
        if len(masters) == 2 and set(masters) != {ties["low"], ties["high"]}:
            faults.append(f"{value} and {other} are {masters[0]} and {masters[1]}")
    per_cluster = sum(spares.expected.values())
    figure = (f"{len(spares.clusters)} clusters of {per_cluster} cells, {len(spares.names)} spare cells, "
              f"{present} revision cells")
    return faults, figure


def check_ties(design, spares, settings):
    ties = settings["ties"]
    kinds = settings["cluster"]["kinds"]
    faults = []
    tied = opened = 0

    def tie_of(net):
        source = design.driver.get(net) if net else None
        if source is None or source[0] == "PIN" or source[0] not in spares.names:
            return None
        kind = spares.kind_of(source[0])
        return (source[0], spares.tie_kinds[kind][0]) if kind in spares.tie_kinds else None

    for cluster, found in sorted(spares.clusters.items()):
        for kind, names in found.items():
            for name in names:
                master = design.components[name]["master"]
                if kind in spares.tie_kinds:
                    net = design.net_of.get((name, design.signal_pins(master, "OUTPUT")[0]))
                    loads = design.loads(net) if net else []
                    foreign = [inst for inst, _ in loads if not inst.startswith(f"spare_{cluster}_")]
                    if foreign:
                        faults.append(f"{name} drives {foreign[0]}, outside its cluster")
                    if len(loads) > ties["loads_per_tie"]:
                        faults.append(f"{name} drives {len(loads)} pins, more than {ties['loads_per_tie']}")
                    continue
                open_kind = kinds.get(kind, {}).get("open", False)
                # The pins that a metal change names are held to their new nets by the change rule.
                named = spares.used.get(name, {}).get("pins", {})
                for pin in design.signal_pins(master, "INPUT"):
                    if pin in named:
                        continue
                    net = design.net_of.get((name, pin))
                    if open_kind:
                        if net and len(design.nets[net]) > 1:
                            faults.append(f"{name}/{pin} is joined to {net}")
                        continue
                    tie = tie_of(net)
                    if pin in ties["clock_pins"] and not kinds.get(kind, {}).get("unclocked", False):
                        if net is None or tie or (net not in design.driver):
                            faults.append(f"{name}/{pin} is on no clock ({net or 'open'})")
                        continue
                    want = "high" if pin in ties["high_pins"] else "low"
                    if tie is None or tie[1] != want or not tie[0].startswith(f"spare_{cluster}_"):
                        faults.append(f"{name}/{pin} is not tied {want} in its cluster ({net or 'open'})")
                    else:
                        tied += 1
                for pin in design.signal_pins(master, "OUTPUT"):
                    if pin in named:
                        continue
                    net = design.net_of.get((name, pin))
                    if net and len(design.nets[net]) > 1:
                        faults.append(f"{name}/{pin} drives {net}")
                    else:
                        opened += 1

    revision = settings["revision"]
    pairs = 0
    by_row = defaultdict(list)
    for name, component in design.components.items():
        if component["master"] in (ties["low"], ties["high"]) and component["x"] is not None:
            by_row[component["y"]].append(name)
    for value in revision["value"]:
        if value not in design.components or design.box(value) is None:
            faults.append(f"revision cell {value} is missing or unplaced")
            continue
        box = design.box(value)
        master = design.components[value]["master"]
        opposite = ties["high"] if master == ties["low"] else ties["low"]
        neighbours = [name for name in by_row[box[1]] if design.components[name]["master"] == opposite
                      and name != value and (abs(design.box(name)[0] - box[2]) < 1e-6
                                             or abs(design.box(name)[2] - box[0]) < 1e-6)]
        if neighbours:
            pairs += 1
        else:
            faults.append(f"{value} has no {opposite} abutting it in its row")
    return faults, f"{tied} spare inputs tied, {opened} spare outputs open, {pairs} revision pairs abutted"


def check_free_loads(design, spares, settings):
    limit = settings["check"]["fanout_limit"] - settings["check"]["free_loads"]
    tie_masters = {settings["ties"]["low"], settings["ties"]["high"]}
    kinds = {"clock leaf": set(), "reset": set(), "scan enable": set()}
    for net, members in design.nets.items():
        source = design.driver.get(net)
        if source and source[0] != "PIN" and design.components[source[0]]["master"] in tie_masters:
            continue
        for inst, pin in members:
            if inst == "PIN":
                continue
            master = design.components[inst]["master"]
            if pin == "CLK" and design.is_register(master):
                kinds["clock leaf"].add(net)
            elif design.sizes[master][2] == "BLOCK" and pin.endswith("CLK"):
                kinds["clock leaf"].add(net)
            elif pin == "RESET_B":
                kinds["reset"].add(net)
            elif pin == "SCE":
                kinds["scan enable"].add(net)
    faults = []
    figures = []
    for kind, nets in kinds.items():
        if not nets:
            faults.append(f"no {kind} net found")
            continue
        counts = sorted(((len(design.loads(net)), net) for net in nets), key=lambda item: (-item[0], item[1]))
        over = [item for item in counts if item[0] > limit]
        if over:
            faults.append(f"{len(over)} {kind} nets over {limit} loads")
        figures.append(f"{kind} {counts[0][1]} {counts[0][0]} loads ({len(over)} of {len(counts)} over)")
    return faults, ", ".join(figures) + f", at most {limit}"


def check_reach(design, spares, settings):
    reach = settings["siting"]["reach"]
    centres = {}
    faults = []
    for cluster, found in spares.clusters.items():
        boxes = [design.box(name) for names in found.values() for name in names]
        if any(box is None for box in boxes):
            faults.append(f"cluster {cluster} has unplaced cells")
            continue
        centres[cluster] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    if not centres:
        return faults + ["no placed cluster"], "no cluster to measure from"
    worst = None
    registers = unplaced = beyond = 0
    for name, component in design.components.items():
        if name in spares.names or not design.is_register(component["master"]):
            continue
        registers += 1
        box = design.box(name)
        if box is None:
            unplaced += 1
            continue
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance, cluster = min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centres.items())
        if distance > reach:
            beyond += 1
        if worst is None or distance > worst[0]:
            worst = (distance, name, cluster)
    if unplaced:
        faults.append(f"{unplaced} registers unplaced")
    if beyond:
        faults.append(f"{beyond} registers beyond {reach:g} um")
    if worst is None:
        return faults + ["no placed register"], "no register"
    return faults, (f"{registers} registers, the farthest {worst[1]} at {worst[0]:.1f} um from cluster {worst[2]} "
                    f"(at most {reach:g})")


def check_placement(design, spares, settings):
    faults = []
    revision = settings["revision"]["value"] + settings["revision"]["other"]
    cells = [name for name in sorted(spares.names) + revision if name in design.components]
    if not cells:
        return ["no spare or revision cell"], "nothing to hold"
    loose = [name for name in cells if design.components[name]["status"] != "FIXED"]
    if loose:
        faults.append(f"{len(loose)} cells not FIXED, such as {loose[0]} ({design.components[loose[0]]['status']})")
    soft = [blockage["box"] for blockage in design.blockages if blockage["soft"]]
    keepouts = [("halo", blockage["box"]) for blockage in design.blockages if not blockage["soft"]]
    keepouts += [("tap", box) for box in design.taps]
    if soft and design.rows:
        bottom = min(row[1] for row in design.rows)
        top = max(row[1] for row in design.rows)
        keepouts.append(("spine", (min(box[0] for box in soft), bottom, max(box[2] for box in soft), top)))
    else:
        faults.append("no soft blockage marks the spine")
    if not design.taps:
        faults.append("no tap pad on TopMetal1")
    clear = 0
    for name in cells:
        box = design.box(name)
        if box is None:
            continue
        hits = [kind for kind, keepout in keepouts if overlaps(box, keepout)]
        if hits:
            faults.append(f"{name} lies in a {hits[0]} keep-out")
        else:
            clear += 1
    return faults, f"{len(cells) - len(loose)} of {len(cells)} cells FIXED, {clear} clear of halos, spine and taps"


def synthesized_clocks(netlist, design, tie_masters):
    """Clock root of each SRAM clock pin as synthesis gives it: an input port or a clock gate's instance."""
    unknown = sorted({instance.cell for instance in netlist.instances.values()} - set(design.pins_of))
    if unknown:
        raise Unreadable(f"{netlist.path}: no LEF for {', '.join(unknown[:5])}")
    pins = {}
    for instance in netlist.instances.values():
        if design.sizes[instance.cell][2] != "BLOCK":
            continue
        for pin, bits in instance.pins.items():
            if pin.endswith("CLK"):
                if len(bits) > 1:
                    raise Unreadable(f"{netlist.path}: {instance.name}/{pin} takes {len(bits)} bits")
                pins[(instance.name, pin)] = netlist.resolve(bits[0]) if bits else None

    wanted = set(pins.values())
    drivers = {}
    for port, direction in netlist.ports.items():
        for bit in netlist.port_bits[port]:
            if direction == "input" and netlist.resolve(bit) in wanted:
                drivers[netlist.resolve(bit)] = ("PIN", bit)
    for instance in netlist.instances.values():
        for pin, bits in instance.pins.items():
            if len(bits) == 1 and design.pins_of[instance.cell].get(pin) == "OUTPUT":
                net = netlist.resolve(bits[0])
                if net in wanted:
                    drivers[net] = (instance.name, pin)

    # Pins tied off, such as the test clocks, are no clock pins.
    roots = {}
    tied = 0
    faults = []
    for (name, pin), net in sorted(pins.items()):
        source = drivers.get(net)
        constant = net is not None and net.startswith("1'b")
        tie = source is not None and source[0] != "PIN" and netlist.instances[source[0]].cell in tie_masters
        if constant or tie:
            tied += 1
        elif net is None:
            faults.append(f"the synthesized netlist leaves {name}/{pin} open")
        elif source is None:
            faults.append(f"the synthesized netlist drives {name}/{pin} from nothing ({net})")
        elif source[0] == "PIN":
            roots[(name, pin)] = source[1]
        elif source[1] == "GCLK":
            roots[(name, pin)] = source[0]
        else:
            faults.append(f"the synthesized netlist clocks {name}/{pin} from {source[0]}/{source[1]}, "
                          "neither a port nor a clock gate")
    return roots, tied, faults


def source_name(source):
    return source[1] if source[0] == "PIN" else source[0]


def check_sram_leaves(design, spares, settings, netlist):
    tie_masters = {settings["ties"]["low"], settings["ties"]["high"]}
    roots, tied, faults = synthesized_clocks(netlist, design, tie_masters)
    for name, component in sorted(design.components.items()):
        if design.sizes[component["master"]][2] == "BLOCK" and name not in netlist.instances:
            faults.append(f"{name} is not in the synthesized netlist")
    for name in sorted({name for name, _ in roots} - set(design.components)):
        faults.append(f"{name} is in the synthesized netlist but not in the layout")

    # Leaf of each pin, and the root reached back through the buffers and inverters that the layout added
    pins_on = defaultdict(list)
    for (name, pin), root in sorted(roots.items()):
        if name not in design.components:
            continue
        net = design.net_of.get((name, pin))
        source = design.driver.get(net) if net else None
        if source is None:
            faults.append(f"{name}/{pin} is on no driven net ({net or 'open'})")
            continue
        pins_on[source].append(f"{name}/{pin}")
        seen = set()
        while source[0] != "PIN" and source[0] not in netlist.instances and source not in seen:
            seen.add(source)
            master = design.components[source[0]]["master"]
            inputs = design.signal_pins(master, "INPUT")
            if len(inputs) != 1 or len(design.signal_pins(master, "OUTPUT")) != 1:
                break
            upstream = design.net_of.get((source[0], inputs[0]))
            if upstream not in design.driver:
                break
            source = design.driver[upstream]
        if source_name(source) != root:
            faults.append(f"{name}/{pin} traces back to {source_name(source)}, not {root}")

    for source, names in sorted(pins_on.items()):
        if len(names) > 1:
            faults.append(f"{names[0]} shares the leaf of {source_name(source)} with {', '.join(names[1:])}")
    alone = sum(1 for source, names in pins_on.items()
                if len(names) == 1 and source[0] != "PIN" and len(design.loads(design.net_of[source])) == 1)
    pins = sum(len(names) for names in pins_on.values())
    figure = (f"{pins} SRAM clock pins on {len(pins_on)} leaves, {alone} of them their leaf's only load, "
              f"{tied} tied clock pins left out")
    if not roots:
        faults.append("no SRAM clock pin in the synthesized netlist")
    return faults, figure


def check_change(design, spares, settings):
    faults = []
    used = spares.used

    # Used spares on the report's nets
    for name, entry in sorted(used.items()):
        if name not in design.components:
            faults.append(f"the report names {name}, which the DEF lacks")
            continue
        if name not in spares.names or spares.kind_of(name) in spares.tie_kinds:
            faults.append(f"{name} is no spare gate of a cluster")
            continue
        kind = spares.kind_of(name)
        cluster = spares.cluster_of[name]
        if (kind, cluster) != (entry["kind"], entry["cluster"]):
            faults.append(f"{name} is a {kind} of cluster {cluster}, not a {entry['kind']} of {entry['cluster']}")
        master = design.components[name]["master"]
        outputs = design.signal_pins(master, "OUTPUT")
        inputs = design.signal_pins(master, "INPUT")
        for pin, net in entry["pins"].items():
            if net not in design.nets:
                faults.append(f"the report names net {net}, which the DEF lacks")
                continue
            found = design.net_of.get((name, pin))
            if pin in inputs:
                if found != net:
                    faults.append(f"{name}/{pin} is on {found}, not {net}" if found
                                  else f"{name}/{pin} is open, not on {net}")
            elif pin in outputs:
                drivers = [member for member in design.nets[net] if design.direction(*member) == "drives"]
                if found != net:
                    faults.append(f"{name}/{pin} drives {found or 'nothing'}, not {net}")
                elif len(drivers) > 1:
                    faults.append(f"{net} has {len(drivers)} drivers")
                elif not design.loads(net):
                    faults.append(f"{name}/{pin} drives {net}, which has no load")
            else:
                faults.append(f"{master} has no signal pin {pin} ({name})")

    # Revision pairs named by the report
    revision = settings["revision"]
    moved = spares.change["bits"]
    for bit, (value, other) in sorted(moved.items()):
        for cell in (value, other):
            if cell not in design.components:
                faults.append(f"the report names {cell}, which the DEF lacks")
        if bit >= len(revision["value"]) or (value, other) != (revision["value"][bit], revision["other"][bit]):
            faults.append(f"revision bit {bit} is {value} -> {other}, which is no revision pair")

    # A moved bit takes its level from the other cell, which leaves the value cell without a load.
    def output_net(cell):
        net = design.net_of.get((cell, design.signal_pins(design.components[cell]["master"], "OUTPUT")[0]))
        return net if net and design.loads(net) else None

    for bit, (value, other) in enumerate(zip(revision["value"], revision["other"])):
        if value not in design.components or other not in design.components:
            continue
        source, idle = (other, value) if bit in moved else (value, other)
        net = output_net(idle)
        if net and bit in moved:
            faults.append(f"revision bit {bit}: {idle} still drives {net}")
        elif net:
            faults.append(f"revision bit {bit}: {idle} drives {net}, but the report does not move the bit")
        if not output_net(source):
            faults.append(f"revision bit {bit}: {source} drives no load")

    # Kinds and clusters as the report gives them
    kinds = defaultdict(int)
    for entry in used.values():
        kinds[entry["kind"]] += 1
    order = list(settings["cluster"]["kinds"]) + sorted(set(kinds) - set(settings["cluster"]["kinds"]))
    counts = ", ".join(f"{kinds[kind]} {kind}" for kind in order if kinds[kind])
    clusters = ", ".join(sorted({entry["cluster"] for entry in used.values()}))
    figure = f"{len(used)} spares used: {counts} in clusters {clusters}" if used else "no spare used"
    return faults, f"{figure}, {len(moved)} of {len(revision['value'])} revision bits moved"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--settings")
    parser.add_argument("--change", help="report of a metal change that uses spares")
    parser.add_argument("--synth", help="synthesized netlist, which gives each SRAM clock pin its clock")
    parser.add_argument("--rules", action="store_true", help="list the rules' names and stop")
    args = parser.parse_args()
    rules = RULES if args.change else [rule for rule in RULES if rule not in CHANGE_RULES]
    if args.rules:
        print("\n".join(rules))
        return
    if not (args.def_file and args.lef and args.settings):
        parser.error("--def, --lef and --settings are needed")

    results = []
    try:
        settings = load_settings(args.settings)
        rules = [rule for rule in rules
                 if rule not in SWITCHED_RULES or settings["check"].get(SWITCHED_RULES[rule], False)]
        if "sram leaves" in rules and not args.synth:
            raise Unreadable("the sram leaves rule needs the synthesized netlist (--synth)")
        change = read_change(args.change) if args.change else None
        design = Design(args.def_file, args.lef)
        spares = Spares(design, settings, change)
        netlist = Netlist(args.synth) if "sram leaves" in rules else None
        checks = dict(zip(RULES, (check_mix, check_ties, check_free_loads, check_reach, check_placement,
                                  partial(check_sram_leaves, netlist=netlist), check_change)))
        for rule in rules:
            faults, figure = checks[rule](design, spares, settings)
            results.append((rule, faults, figure))
    except (OSError, KeyError, ValueError, AttributeError, IndexError, Unreadable, ReadError,
            tomllib.TOMLDecodeError) as error:
        print(f"FAIL check: cannot run ({type(error).__name__}: {error})")
        print("SPARES FAIL")
        sys.exit(1)

    for rule, faults, figure in results:
        if faults:
            more = f" and {len(faults) - 1} more" if len(faults) > 1 else ""
            print(f"FAIL {rule}: {faults[0]}{more}; {figure}")
            if rule in LISTED_RULES:
                for fault in faults[1:]:
                    print(f"    {fault}")
        else:
            print(f"PASS {rule}: {figure}")
    failed = any(faults for _, faults, _ in results)
    print(f"SPARES {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
