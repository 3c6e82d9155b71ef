"""Readers for the synthesized netlist, LEF macros and the flow's settings."""

import re
import tomllib
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
LANE = re.compile(r"g_lane\[(\d+)\]")


def load_settings(path):
    """Settings, over those of the file that they include, table by table."""
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    base = settings.pop("include", None)
    if base is None:
        return settings
    merged = load_settings(base)
    for table, values in settings.items():
        merged.setdefault(table, {}).update(values)
    return merged


def read_lef_sizes(paths):
    """Macro name to (width, height, class) from LEF files."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def read_netlist(path):
    """Instances as (name, master) and ports as name to (direction, width) of the one module."""
    text = Path(path).read_text()
    instances = []
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        instances.append((name[1:] if name.startswith("\\") else name, master))
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports[name] = (direction, width)
    return instances, ports


def unit_of(name):
    """Top-level unit of a flattened instance name: u_writer, u_reader, g_lane[i].u_lane and so on."""
    parts = name.split(".")
    if parts[0].startswith("g_lane[") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    if len(parts) > 1:
        return parts[0]
    return "top"


def macro_role(name, master, sizes):
    """Kind, layer, parity and lane of an SRAM instance, from its path and its master's size."""
    width, height, _ = sizes[master]
    words = re.search(r"_(\d+)x(\d+)_", master)
    depth, bits = int(words.group(1)), int(words.group(2))
    lane = LANE.search(name)
    layer = ("fg" if re.search(r"(_|\.)(fg|foreground)", name) else
             "bg" if re.search(r"(_|\.)(bg|background)", name) else None)
    if lane:
        kind = "window"
    elif depth == 512:
        kind = "line"
    else:
        kind = "table"
    parity = "even" if "even" in name else "odd" if "odd" in name else None
    if layer is None or (kind == "line" and parity is None):
        raise ValueError(f"macro {name} ({master}) fits no place of the floorplan")
    return {"kind": kind, "layer": layer, "parity": parity, "lane": int(lane.group(1)) if lane else None,
            "width": width, "height": height, "depth": depth, "bits": bits}


def read_lef_pins(paths):
    """Macro name to {pin: direction} from LEF files."""
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            found = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", match.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                found[pin.group(1)] = direction.group(1) if direction else "INPUT"
            pins[match.group(1)] = found
    return pins


def read_def(path):
    """Die, rows, components, pins, blockages and net connections of a DEF file, names without escapes."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")] if match else []

    def clean(name):
        return name.replace("\\", "")

    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, count_x * step_x / units, count_y))
    components = {}
    for statement in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        components[clean(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for statement in section("PINS"):
        name = clean(re.match(r"-\s+(\S+)", statement).group(1))
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        places = []
        for port in re.finditer(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                r".*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S):
            layer, x1, y1, x2, y2, x, y = port.groups()
            places.append((layer, (int(x) + (int(x1) + int(x2)) / 2) / units, (int(y) + (int(y1) + int(y2)) / 2) / units))
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        pins[name] = {"net": clean(net.group(1)) if net else None, "use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1) if direction else None, "places": places}
    blockages = []
    for statement in section("BLOCKAGES"):
        if "PLACEMENT" not in statement:
            continue
        soft = "+ SOFT" in statement or "+ PARTIAL" in statement
        for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            blockages.append({"soft": soft, "box": [int(value) / units for value in rect.groups()]})
    nets = {}
    layers = {}
    for statement in section("NETS"):
        name = clean(re.match(r"-\s+(\S+)", statement).group(1))
        nets[name] = [(clean(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
                      if inst != "PIN" and not re.fullmatch(r"-?\d+|\*", inst)]
        nets[name] += [("PIN", clean(pin)) for pin in re.findall(r"\(\s*PIN\s+(\S+)\s*\)", statement)]
        layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets, "net_layers": layers}
