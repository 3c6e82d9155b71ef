"""Supply geometry from a DEF and its LEFs: wires, vias with their cut counts, pins, and the macros' supply pins."""

import re
from pathlib import Path


class ReadError(Exception):
    pass


def _lef_blocks(text):
    return re.sub(r"#[^\n]*", "", text)


def read_technology(path):
    """Layers in order with type and DCCURRENTDENSITY, and the cut counts of the fixed vias."""
    text = _lef_blocks(Path(path).read_text())
    layers = []
    for match in re.finditer(r"\bLAYER\s+(\S+)\s*\n(.*?)\bEND\s+\1(?=\s|$)", text, re.S):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body)
        layers.append({"name": name, "type": kind.group(1) if kind else None,
                       "limit": float(density.group(1)) if density else None})
    cut_layers = {layer["name"] for layer in layers if layer["type"] == "CUT"}
    vias = {}
    for match in re.finditer(r"^\s*(?:VIA|Via)\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)\bEND\s+\1(?=\s|$)", text, re.S | re.M):
        name, body = match.groups()
        cuts = 0
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in cut_layers:
                cuts += 1
        vias[name] = cuts
    if not layers:
        raise ReadError(f"{path}: no layers")
    return layers, vias


def read_macro_pins(paths):
    """Each macro's size and the rectangles of its supply pins, in database units of 1 um = 1000."""
    macros = {}
    for path in paths:
        text = _lef_blocks(Path(path).read_text())
        for match in re.finditer(r"\bMACRO\s+(\S+)\s*\n(.*?)\bEND\s+\1(?=\s|$)", text, re.S):
            name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise ReadError(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"\bPIN\s+(\S+)\s*\n(.*?)\bEND\s+\1(?=\s|$)", body, re.S):
                pin_name, pin_body = pin.groups()
                if not re.search(r"\bUSE\s+(POWER|GROUND)\b", pin_body):
                    continue
                layer = None
                for line in pin_body.splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        box = [round(float(value) * 1000) for value in words[1:5]]
                        pins.setdefault(pin_name, []).append((layer, box))
            macros[name] = {"size": (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)),
                            "pins": pins}
    return macros


def place(box, origin, size, orientation):
    x1, y1, x2, y2 = box
    px, py = origin
    width, height = size
    if orientation == "N":
        return [px + x1, py + y1, px + x2, py + y2]
    if orientation == "FS":
        return [px + x1, py + height - y2, px + x2, py + height - y1]
    if orientation == "FN":
        return [px + width - x2, py + y1, px + width - x1, py + y2]
    if orientation == "S":
        return [px + width - x2, py + height - y2, px + width - x1, py + height - y1]
    raise ReadError(f"orientation {orientation} is not handled")


def _generated_via(words):
    """Cut count and the box around the cuts and their enclosures of a DEF via made from a rule."""
    values = {}
    position = 0
    while position < len(words):
        if words[position] == "+":
            key = words[position + 1]
            count = {"CUTSIZE": 2, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4,
                     "LAYERS": 3, "VIARULE": 1, "PATTERN": 1}.get(key)
            if count is None:
                raise ReadError(f"via property {key} is not handled")
            values[key] = words[position + 2:position + 2 + count]
            position += 2 + count
        else:
            position += 1
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
    space_x, space_y = (int(value) for value in values["CUTSPACING"])
    enclosure = [int(value) for value in values["ENCLOSURE"]]
    origin = [int(value) for value in values.get("ORIGIN", ["0", "0"])]
    offset = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    reach_x = max(enclosure[0], enclosure[2]) + max(abs(offset[0]), abs(offset[2]))
    reach_y = max(enclosure[1], enclosure[3]) + max(abs(offset[1]), abs(offset[3]))
    box = [origin[0] - width // 2 - reach_x, origin[1] - height // 2 - reach_y,
           origin[0] + width // 2 + reach_x, origin[1] + height // 2 + reach_y]
    return rows * columns, values["LAYERS"][0], values["LAYERS"][2], box


class Supplies:
    """The special wiring, vias and pins of the supply nets of a DEF, in database units."""

    def __init__(self, def_path, technology_lef, macro_lefs=()):
        self.layers, fixed_vias = read_technology(technology_lef)
        self.macros = read_macro_pins(macro_lefs)
        self.order = [layer["name"] for layer in self.layers]
        self.units = 1000
        self.wires = {}
        self.vias = {}
        self.pins = {}
        self.use = {}
        self.macro_pin_names = {}
        self.via_rules = {}
        self.components = {}
        self._fixed_vias = fixed_vias
        self._read(Path(def_path))

    def _read(self, path):
        section = None
        statement = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = int(words[3])
                    if self.units != 1000:
                        raise ReadError(f"{path}: {self.units} units a micron; the checks take 1000")
                    continue
                if words[0] in ("VIAS", "SPECIALNETS", "PINS", "COMPONENTS") and section is None:
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if statement:
                        self._statement(section, statement)
                    statement = []
                    section = None
                    continue
                if section is None:
                    continue
                if words[0] == "-" and statement:
                    self._statement(section, statement)
                    statement = []
                statement += words
                if statement and statement[-1] == ";":
                    self._statement(section, statement)
                    statement = []
        if not self.wires:
            raise ReadError(f"{path}: no special wiring")

    def _statement(self, section, words):
        if words[0] != "-":
            raise ReadError(f"cannot read the {section} statement '{' '.join(words[:10])}'")
        if section == "VIAS":
            name = words[1]
            if "VIARULE" in words:
                self.via_rules[name] = _generated_via(words[2:])
            else:
                raise ReadError(f"via {name} is not made from a rule; fixed DEF vias are not handled")
        elif section == "COMPONENTS":
            if len(words) > 2 and words[2] in self.macros:
                where = words.index("(")
                self.components[words[1]] = (words[2], (int(words[where + 1]), int(words[where + 2])), words[where + 4])
        elif section == "PINS":
            self._pin(words)
        elif section == "SPECIALNETS":
            self._net(words)

    def _pin(self, words):
        net = words[words.index("NET") + 1] if "NET" in words else None
        if "USE" not in words or words[words.index("USE") + 1] not in ("POWER", "GROUND"):
            return
        boxes = []
        layer = None
        relative = None
        for position, word in enumerate(words):
            if word == "PORT" and relative:
                boxes += relative
                relative = None
            if word == "LAYER":
                layer = words[position + 1]
                numbers = [int(words[position + offset]) for offset in (3, 4, 7, 8)]
                relative = (relative or []) + [(layer, numbers)]
            if word in ("FIXED", "PLACED", "COVER"):
                x, y = int(words[position + 2]), int(words[position + 3])
                if words[position + 5] != "N":
                    raise ReadError(f"supply pin of {net} is not in orientation N")
                boxes += [(name, [x + box[0], y + box[1], x + box[2], y + box[3]]) for name, box in relative or []]
                relative = None
        self.pins.setdefault(net, []).extend(boxes)

    def _net(self, words):
        net = words[1]
        wires = self.wires.setdefault(net, [])
        vias = self.vias.setdefault(net, [])
        position = 2
        while position < len(words) and words[position] != "+":
            if words[position] == "(" and words[position + 1] == "*":
                self.macro_pin_names.setdefault(net, set()).add(words[position + 2])
            position += 1
        layer = None
        width = 0
        last = None
        while position < len(words):
            word = words[position]
            if word == "+":
                key = words[position + 1]
                if key == "USE":
                    self.use[net] = words[position + 2]
                    position += 3
                elif key in ("ROUTED", "FIXED", "COVER"):
                    layer, width, last = words[position + 2], int(words[position + 3]), None
                    position += 4
                elif key in ("SHAPE", "STYLE", "MASK", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP"):
                    position += 3
                else:
                    raise ReadError(f"special wiring of {net} uses + {key}, which is not handled")
            elif word == "NEW":
                layer, width, last = words[position + 1], int(words[position + 2]), None
                position += 3
            elif word == "(":
                x, y = words[position + 1], words[position + 2]
                point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                if words[position + 3] != ")":
                    raise ReadError(f"special wiring of {net} has a point with an extension, which is not handled")
                if last is not None:
                    half = width // 2
                    wires.append((layer, [min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                          max(last[0], point[0]) + half, max(last[1], point[1]) + half]))
                last = point
                position += 4
                if position < len(words) and words[position] not in ("(", "NEW", "+", ";"):
                    vias.append(self._via(words[position], last))
                    position += 1
            elif word == ";":
                position += 1
            else:
                near = " ".join(words[position:position + 6])
                raise ReadError(f"cannot read the special wiring of {net} at '{near}'")

    def _via(self, name, point):
        if name in self.via_rules:
            cuts, bottom, top, box = self.via_rules[name]
        elif name in self._fixed_vias:
            raise ReadError(f"fixed via {name} in the supply wiring is not handled")
        else:
            raise ReadError(f"via {name} is defined nowhere")
        return {"name": name, "cuts": cuts, "bottom": bottom, "top": top,
                "box": [point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]]}

    def macro_shapes(self, net):
        """Supply pin rectangles of the macros on a net."""
        names = self.macro_pin_names.get(net, set())
        shapes = []
        for master, origin, orientation in self.components.values():
            macro = self.macros[master]
            for pin, rectangles in macro["pins"].items():
                if pin in names:
                    shapes += [(layer, place(box, origin, macro["size"], orientation)) for layer, box in rectangles]
        return shapes

    def cut_between(self, lower, upper):
        """The cut layer between two routing layers."""
        first, second = sorted((self.order.index(lower), self.order.index(upper)))
        between = [self.layers[index] for index in range(first + 1, second) if self.layers[index]["type"] == "CUT"]
        if len(between) != 1:
            raise ReadError(f"no single cut layer between {lower} and {upper}")
        return between[0]["name"]

    def limit(self, layer):
        for entry in self.layers:
            if entry["name"] == layer:
                return entry["limit"]
        raise ReadError(f"no layer {layer} in the technology LEF")
