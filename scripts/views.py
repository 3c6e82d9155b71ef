"""Ports and pin shapes of a block as its DEF, LEF abstract, Liberty model and Verilog netlist give them."""

import re
from pathlib import Path

SUPPLY_USES = ("POWER", "GROUND")


class ReadError(Exception):
    pass


def _microns(value):
    return round(float(value) * 1000)


def _orient(box, origin, orientation):
    """A pin shape, relative to its placement point, in die coordinates."""
    x1, y1, x2, y2 = box
    corners = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
               "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
               "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    if orientation not in corners:
        raise ReadError(f"pin orientation {orientation}")
    points = [corners[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    return (origin[0] + xs[0], origin[1] + ys[0], origin[0] + xs[1], origin[1] + ys[1])


def edge_of(box, die):
    """The die edge that a rectangle touches, or None."""
    edges = [name for name, touches in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                                        ("south", box[1] <= die[1]), ("north", box[3] >= die[3])) if touches]
    return edges[0] if len(edges) == 1 else ("corner" if edges else None)


class Pin:
    def __init__(self, name, direction, use):
        self.name = name
        self.direction = direction
        self.use = use
        self.shapes = []

    @property
    def supply(self):
        return self.use in SUPPLY_USES


def read_def(path):
    """Die box and pins of a DEF, in database units of 1000 to the um."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units or units.group(1) != "1000":
        raise ReadError(f"{path}: 1000 units a micron expected")
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise ReadError(f"{path}: no rectangular DIEAREA")
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ReadError(f"{path}: no PINS section")
    pins = {}
    for statement in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
        words = statement.replace(";", " ").split()
        name = words[0]
        option = {key: words[words.index(key) + 1] for key in ("DIRECTION", "USE") if key in words}
        pin = pins.setdefault(name, Pin(name, option.get("DIRECTION", "INPUT"), option.get("USE", "SIGNAL")))
        relative = []
        position = 0
        while position < len(words):
            word = words[position]
            if word == "LAYER":
                numbers = [int(words[position + step]) for step in (3, 4, 7, 8)]
                relative.append((words[position + 1], numbers))
                position += 10
            elif word in ("FIXED", "PLACED", "COVER"):
                origin = (int(words[position + 2]), int(words[position + 3]))
                orientation = words[position + 5]
                pin.shapes += [(layer, _orient(box, origin, orientation)) for layer, box in relative]
                relative = []
                position += 6
            else:
                position += 1
        if relative:
            raise ReadError(f"{path}: pin {name} is not placed")
    if len(pins) != int(section.group(1)):
        raise ReadError(f"{path}: {len(pins)} pins read, {section.group(1)} declared")
    return tuple(int(value) for value in die.groups()), pins


def read_lef(path, macro=None):
    """Size, pins and obstructions of one macro of a LEF."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    blocks = list(re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S))
    if macro:
        blocks = [block for block in blocks if block.group(1) == macro]
    if len(blocks) != 1:
        raise ReadError(f"{path}: {len(blocks)} macros{' named ' + macro if macro else ''}, one expected")
    name, body = blocks[0].groups()
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
    if not size:
        raise ReadError(f"{path}: {name} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin_name, pin_body = match.groups()
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
        use = re.search(r"\bUSE\s+(\w+)", pin_body)
        pin = Pin(pin_name, direction.group(1) if direction else None, use.group(1) if use else "SIGNAL")
        pin.shapes = _shapes(pin_body, f"{path}: pin {pin_name}")
        pins[pin_name] = pin
    obstructions = []
    for match in re.finditer(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S):
        obstructions += _shapes(match.group(1), f"{path}: OBS")
    return name, (_microns(size.group(1)), _microns(size.group(2))), pins, obstructions


def _shapes(body, where):
    shapes = []
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        while words and words[0] in ("PORT", "END", "CLASS"):
            words = words[2:] if words[0] == "CLASS" else words[1:]
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None or len(words) != 5:
                raise ReadError(f"{where}: cannot read '{statement.strip()}'")
            box = [_microns(value) for value in words[1:]]
            shapes.append((layer, (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]),
                                   max(box[1], box[3]))))
        elif words[:1] in (["POLYGON"], ["VIA"]):
            raise ReadError(f"{where}: {words[0]} is not handled")
    return shapes


def _bits(name, width_from, width_to):
    step = 1 if width_to >= width_from else -1
    return [f"{name}[{index}]" for index in range(width_from, width_to + step, step)]


def read_liberty(path, cell):
    """{bit: direction} of a cell's signal pins, and its supply pins, from a Liberty file."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    types = {}
    for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
        try:
            types[match.group(1)] = (int(fields["bit_width"]), int(fields["bit_from"]), int(fields["bit_to"]))
        except (KeyError, ValueError):
            raise ReadError(f"{path}: type {match.group(1)} lacks bit_width, bit_from or bit_to") from None
    start = re.search(r'\bcell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', text)
    if not start:
        raise ReadError(f"{path}: no cell {cell}")
    body = _braced(text, start.end() - 1)
    ports = {}
    supplies = set(re.findall(r'\bpg_pin\s*\(\s*"?(\w+)"?\s*\)', body))
    position = 0
    while True:
        match = re.compile(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{').search(body, position)
        if not match:
            break
        group = _braced(body, match.end() - 1)
        position = match.end() - 1 + len(group)
        direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", group)
        if not direction:
            raise ReadError(f"{path}: {match.group(1)} {match.group(2)} has no direction")
        if match.group(1) == "pin":
            ports[match.group(2)] = direction.group(1).upper()
            continue
        bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)\"?\s*;", group)
        if not bus_type or bus_type.group(1) not in types:
            raise ReadError(f"{path}: bus {match.group(2)} has no known bus_type")
        width, first, last = types[bus_type.group(1)]
        bits = _bits(match.group(2), first, last)
        if len(bits) != width:
            raise ReadError(f"{path}: type {bus_type.group(1)} is {width} wide but runs {first} to {last}")
        for bit in bits:
            ports[bit] = direction.group(1).upper()
        inner = set(re.findall(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)', group))
        if inner - set(bits):
            raise ReadError(f"{path}: bus {match.group(2)} holds pins {sorted(inner - set(bits))[:3]} outside its type")
    return ports, supplies


def _braced(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening:position + 1]
    raise ReadError("unbalanced braces")


def read_verilog(path, module):
    """{bit: direction} of a module's ports in a netlist, with its supply ports apart."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not start:
        raise ReadError(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    listed = [name.strip() for name in start.group(1).split(",") if name.strip()]
    ports = {}
    declared = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
                             body, re.M):
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[match.group(1)]
        for name in (word.strip() for word in match.group(5).split(",")):
            declared.add(name)
            bits = _bits(name, int(match.group(3)), int(match.group(4))) if match.group(2) else [name]
            for bit in bits:
                ports[bit] = direction
    missing = set(listed) - declared
    if missing or declared - set(listed):
        raise ReadError(f"{path}: ports listed and declared differ: {sorted(missing ^ (declared - set(listed)))[:3]}")
    return ports
