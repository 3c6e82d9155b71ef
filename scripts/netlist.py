"""Readers for Liberty cell libraries and flat structural Verilog netlists, for the netlist checks."""

import re
from pathlib import Path


class ReadError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def _liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace():
            if "\n" in token:
                yield "\n"
        elif not token.startswith("/*") and token != "\\\n":
            yield token


def _unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    tokens = list(_liberty_tokens(Path(path).read_text()))
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "\n":
            position += 1
            continue
        if token == "}":
            stack.pop()
            if not stack:
                raise ReadError(f"{path}: unbalanced braces")
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            # A simple attribute ends at its semicolon or, in some libraries, at the end of its line.
            value = []
            position += 2
            while position < len(tokens) and tokens[position] not in (";", "\n"):
                if tokens[position] in "{}":
                    raise ReadError(f"{path}: attribute {name} has no ending semicolon")
                value.append(_unquote(tokens[position]))
                position += 1
            stack[-1].attributes[name] = " ".join(value)
            position += 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [_unquote(item) for item in tokens[position + 2:end] if item not in (",", "\n")]
            position = end + 1
            while position < len(tokens) and tokens[position] == "\n":
                position += 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                stack[-1].attributes.setdefault(name, args)
        elif token == ";":
            position += 1
        else:
            raise ReadError(f"{path}: cannot read the Liberty text near '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        raise ReadError(f"{path}: a group is not closed")
    return root


class Cell:
    """A library cell: its pins with direction and function, and the state element that it holds."""

    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.width = {}
        self.clock_pins = set()
        self.scan_data = None
        self.kind = "logic"
        self.clear = None
        self.preset = None

    @property
    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]

    @property
    def sequential(self):
        return self.kind != "logic"


def _bus_width(library, bus):
    kind = bus.attributes.get("bus_type")
    for group in library.find("type"):
        if group.args and group.args[0] == kind:
            return int(group.attributes["bit_width"])
    raise ReadError(f"bus {bus.args[0]} has an unknown bus_type {kind}")


def read_cells(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        for library in root.find("library"):
            for group in library.find("cell"):
                cell = Cell(group.args[0])
                pins = [(pin, 1) for pin in group.find("pin")]
                pins += [(bus, _bus_width(library, bus)) for bus in group.find("bus")]
                for pin, width in pins:
                    name = pin.args[0]
                    cell.direction[name] = pin.attributes.get("direction", "")
                    cell.width[name] = width
                    if "function" in pin.attributes:
                        cell.function[name] = pin.attributes["function"]
                    elif "state_function" in pin.attributes:
                        cell.function[name] = pin.attributes["state_function"]
                    if pin.attributes.get("clock") == "true":
                        cell.clock_pins.add(name)
                    if pin.attributes.get("nextstate_type") == "scan_in":
                        cell.scan_data = name
                for state in group.find("ff") + group.find("latch"):
                    cell.kind = state.kind
                    cell.clear = state.attributes.get("clear")
                    cell.preset = state.attributes.get("preset")
                    if state.kind == "ff":
                        cell.clock_pins.update(re.findall(r"\w+", state.attributes.get("clocked_on", "")))
                if group.find("statetable"):
                    cell.kind = "latch"
                if group.find("memory") or group.attributes.get("is_macro_cell") == "true" or any(
                        width > 1 for width in cell.width.values()):
                    cell.kind = "macro"
                cells[cell.name] = cell
    if not cells:
        raise ReadError("no cell in " + ", ".join(map(str, paths)))
    return cells


def evaluate(expression, values):
    """Value of a Liberty Boolean expression for pin values of 0 or 1, or None where a pin it reads has no value."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()&*|+^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = primary()
            value = None if value is None else 1 - value
        elif token == "(":
            value = either()
            if take() != ")":
                raise ReadError(f"unbalanced parentheses in '{expression}'")
        elif token in ("0", "1"):
            value = int(token)
        elif token and re.match(r"[A-Za-z_]", token):
            value = values.get(token)
        else:
            raise ReadError(f"cannot read the function '{expression}'")
        while peek() == "'":
            take()
            value = None if value is None else 1 - value
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            other = primary()
            value = 0 if 0 in (value, other) else (None if None in (value, other) else 1)
        return value

    def either():
        value = both()
        while peek() in ("|", "+", "^"):
            operator = take()
            other = both()
            if operator == "^":
                value = None if None in (value, other) else value ^ other
            else:
                value = 1 if 1 in (value, other) else (None if None in (value, other) else 0)
        return value

    result = either()
    if position != len(tokens):
        raise ReadError(f"cannot read the function '{expression}'")
    return result


# Structural Verilog

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+"
                           r"|[A-Za-z_$][\w$]*|\d+|\S", re.S)
CONSTANT = re.compile(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)")


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    """One flat module. Nets are single bits named 'name' or 'name[index]'; constants are 1'b0 and 1'b1."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_bits = {}
        self.ranges = {}
        self.instances = {}
        self.alias = {}
        self._read(Path(path).read_text())

    def _read(self, text):
        tokens = [token for token in VERILOG_TOKEN.findall(text)
                  if not token[0].isspace() and token[:2] not in ("//", "/*")]
        self.tokens = tokens
        position = 0
        modules = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                modules += 1
                if modules > 1:
                    raise ReadError(f"{self.path}: more than one module; the checks read a flat netlist")
                self.module = self._name(tokens[position + 1])
                position = tokens.index(";", position) + 1
            elif token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                position = self._declaration(position)
            elif token == "assign":
                end = tokens.index(";", position)
                equals = tokens.index("=", position)
                left = self._bits(tokens[position + 1:equals])
                right = self._bits(tokens[equals + 1:end])
                if len(left) != len(right):
                    raise ReadError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.alias[target] = source
                position = end + 1
            elif token == "endmodule":
                position += 1
            elif re.match(r"[A-Za-z_\\]", token):
                position = self._instance(position)
            else:
                near = " ".join(tokens[position:position + 8])
                raise ReadError(f"{self.path}: cannot read the netlist near '{near}'")
        if self.module is None:
            raise ReadError(f"{self.path}: no module")
        del self.tokens

    @staticmethod
    def _name(token):
        return token[1:] if token.startswith("\\") else token

    def _declaration(self, position):
        tokens = self.tokens
        kind = tokens[position]
        end = tokens.index(";", position)
        body = tokens[position + 1:end]
        if body and body[0] in ("wire", "reg", "logic", "signed"):
            body = body[1:]
        msb = lsb = None
        if body and body[0] == "[":
            close = body.index("]")
            msb, lsb = int(body[1]), int(body[3])
            body = body[close + 1:]
        for name in body:
            if name == ",":
                continue
            name = self._name(name)
            if msb is not None:
                self.ranges[name] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
                self.port_bits[name] = self._expand(name)
        return end + 1

    def _expand(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def _bits(self, tokens):
        """Bits of an expression, most significant first."""
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            constant = CONSTANT.fullmatch(token)
            if constant:
                size, base, digits = constant.groups()
                digits = digits.replace("_", "")
                radix = {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()]
                if re.search(r"[xXzZ]", digits):
                    raise ReadError(f"{self.path}: x or z constant {token}")
                value = int(digits, radix)
                width = int(size) if size else 32
                bits += [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
                position += 1
                continue
            if not re.match(r"[A-Za-z_\\]", token):
                raise ReadError(f"{self.path}: cannot read the expression '{' '.join(tokens)}'")
            name = self._name(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                close = tokens.index("]", position)
                select = tokens[position + 2:close]
                if len(select) == 1:
                    bits.append(f"{name}[{select[0]}]")
                elif len(select) == 3 and select[1] == ":":
                    msb, lsb = int(select[0]), int(select[2])
                    step = -1 if msb >= lsb else 1
                    bits += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                else:
                    raise ReadError(f"{self.path}: cannot read the select in '{' '.join(tokens)}'")
                position = close + 1
            else:
                bits += self._expand(name)
                position += 1
        return bits

    def _instance(self, position):
        tokens = self.tokens
        cell = self._name(tokens[position])
        name = self._name(tokens[position + 1])
        if tokens[position + 2] != "(":
            raise ReadError(f"{self.path}: instance {name} of {cell} has no pin list")
        instance = Instance(name, cell)
        position += 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ReadError(f"{self.path}: instance {name} connects pins by order; the checks need names")
            pin = self._name(tokens[position + 1])
            depth = 0
            start = position + 3
            end = start
            while depth > 0 or tokens[end] != ")":
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            instance.pins[pin] = self._bits(tokens[start:end])
            position = end + 1
        if tokens[position + 1] != ";":
            raise ReadError(f"{self.path}: instance {name} is not closed")
        self.instances[name] = instance
        return position + 2

    def resolve(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 1000:
                raise ReadError(f"{self.path}: assignments form a loop at {bit}")
        return bit


class Connectivity:
    """The driver of every net of a netlist, with pin directions from the library."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.constants = {}
        unknown = sorted({instance.cell for instance in netlist.instances.values() if instance.cell not in cells})
        if unknown:
            raise ReadError(f"{netlist.path}: no library view for {', '.join(unknown[:5])}")
        for name, direction in netlist.ports.items():
            for bit in netlist.port_bits[name]:
                net = netlist.resolve(bit)
                if direction == "input":
                    self._drive(net, ("port", bit))
        for instance in netlist.instances.values():
            cell = cells[instance.cell]
            for pin, bits in instance.pins.items():
                if pin not in cell.direction:
                    raise ReadError(f"{netlist.path}: {instance.cell} has no pin {pin} ({instance.name})")
                if not bits:
                    continue
                width = cell.width[pin]
                if width > 1 and len(bits) != width:
                    raise ReadError(f"{netlist.path}: {instance.name}.{pin} takes {width} bits, not {len(bits)}")
                names = [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
                for name, bit in zip(names, bits):
                    net = netlist.resolve(bit)
                    if cell.direction[pin] == "output":
                        self._drive(net, (instance.name, name))
                    elif cell.direction[pin] != "input":
                        raise ReadError(f"{netlist.path}: {instance.cell}.{pin} is neither input nor output")

    def _drive(self, net, source):
        if net.startswith("1'b"):
            raise ReadError(f"{self.netlist.path}: {source} drives a constant")
        if net in self.driver and self.driver[net] != source:
            raise ReadError(f"{self.netlist.path}: {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source

    def net(self, instance, pin):
        """The net on one pin bit of an instance (pin 'A' or 'A_ADDR[3]'), or None where it is open."""
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        cell = self.cells[self.netlist.instances[instance].cell]
        if match and match.group(1) in cell.width and cell.width[match.group(1)] > 1:
            bits = self.netlist.instances[instance].pins.get(match.group(1))
            if not bits:
                return None
            return self.netlist.resolve(bits[cell.width[match.group(1)] - 1 - int(match.group(2))])
        bits = self.netlist.instances[instance].pins.get(pin)
        if not bits:
            return None
        return self.netlist.resolve(bits[0])

    def constant(self, net, depth=0):
        """0 or 1 where a net is a constant, or is driven by tie cells through logic, else None."""
        if net is None:
            return None
        if net.startswith("1'b"):
            return int(net[3])
        if net in self.constants:
            return self.constants[net]
        value = None
        source = self.driver.get(net)
        if source is not None and source[0] != "port" and depth < 64:
            cell = self.cells[self.netlist.instances[source[0]].cell]
            function = cell.function.get(source[1])
            if not cell.sequential and function is not None:
                inputs = {pin: self.constant(self.net(source[0], pin), depth + 1) for pin in cell.inputs}
                value = evaluate(function, inputs)
        self.constants[net] = value
        return value
