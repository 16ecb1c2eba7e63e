"""Reader for flat gate-level Verilog netlists of kit cells, with Liberty pin directions."""

import os
import pathlib
import re


class NetlistError(Exception):
    pass


KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

LIBERTY_FILES = [
    KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
]


def liberty_pins(paths=LIBERTY_FILES):
    """Return {cell: {pin: direction}} for scalar pins and bus bits."""
    cells = {}
    for path in paths:
        if not pathlib.Path(path).is_file():
            raise NetlistError(f"missing Liberty file {path}")
        text = re.sub(r"/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
        cell = None
        pin = None
        bus = None
        depth = 0
        cell_depth = pin_depth = bus_depth = -1
        bus_types = {}
        type_name = None
        type_depth = -1
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"(cell|pin|bus|type)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
            if match:
                kind, name = match.groups()
                if kind == "cell":
                    cell = name
                    cells.setdefault(cell, {})
                    cell_depth = depth
                elif kind == "type":
                    type_name = name
                    type_depth = depth
                elif kind == "bus" and cell:
                    bus = [name, None]
                    bus_depth = depth
                elif kind == "pin" and cell:
                    pin = name
                    pin_depth = depth
            elif type_name and re.match(r"bit_from\s*:", stripped):
                bus_types.setdefault(type_name, [0, 0])[0] = int(re.findall(r"\d+", stripped)[0])
            elif type_name and re.match(r"bit_to\s*:", stripped):
                bus_types.setdefault(type_name, [0, 0])[1] = int(re.findall(r"\d+", stripped)[0])
            elif bus and pin is None and re.match(r"bus_type\s*:", stripped):
                bus[1] = stripped.split(":", 1)[1].strip().strip(";").strip('"')
            direction = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
            if direction and cell:
                if pin is not None:
                    cells[cell][pin] = direction.group(1)
                elif bus is not None:
                    low, high = sorted(bus_types.get(bus[1], [0, 0]))
                    for bit in range(low, high + 1):
                        cells[cell][f"{bus[0]}[{bit}]"] = direction.group(1)
            depth += stripped.count("{") - stripped.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if bus is not None and depth <= bus_depth:
                bus = None
            if type_name and depth <= type_depth:
                type_name = None
            if cell and depth <= cell_depth:
                cell = None
    return cells


TOKEN = re.compile(
    r"\s*(?:(\\\S+)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([A-Za-z_][\w$]*)|(\S))"
)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise NetlistError(f"unparsed text near: {text[position:position + 60]!r}")
            break
        position = match.end()
        escaped, constant, number, name, symbol = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("num", number))
        elif name:
            tokens.append(("id", name))
        else:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    if any(digit in "xXzZ" for digit in digits):
        raise NetlistError(f"unknown constant {text}")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(width)
    return ["1'b1" if (number >> bit) & 1 else "1'b0" for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, path, liberty=None):
        self.path = pathlib.Path(path)
        if not self.path.is_file():
            raise NetlistError(f"missing netlist {path}")
        self.pins = liberty if liberty is not None else liberty_pins()
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.parent = {}
        self.passive = set()
        self._parse(tokenize(self.path.read_text()))
        self._index()

    # parsing
    def _parse(self, tokens):
        self.tokens = tokens
        self.position = 0
        modules = []
        while self.position < len(tokens):
            modules.append(self._module())
        if len(modules) != 1:
            raise NetlistError(f"expected one flat module, found {len(modules)}")
        self.top = modules[0]

    def _peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "")

    def _take(self, value=None):
        token = self._peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"expected {value!r}, found {token[1]!r} (token {self.position})")
        self.position += 1
        return token

    def _module(self):
        self._take("module")
        name = self._take()[1]
        if self._peek()[1] == "(":
            self._take("(")
            while self._peek()[1] != ")":
                self._take()
            self._take(")")
        self._take(";")
        while self._peek()[1] != "endmodule":
            keyword = self._peek()[1]
            if keyword in ("input", "output", "inout", "wire", "tri"):
                self._declaration()
            elif keyword == "assign":
                self._assign()
            elif self._peek()[0] == "id":
                self._instance()
            else:
                raise NetlistError(f"unparsed statement at {keyword!r} in module {name}")
        self._take("endmodule")
        return name

    def _range(self):
        if self._peek()[1] != "[":
            return None
        self._take("[")
        msb = int(self._take()[1])
        self._take(":")
        lsb = int(self._take()[1])
        self._take("]")
        return msb, lsb

    def _declaration(self):
        kind = self._take()[1]
        if self._peek()[1] in ("wire", "logic"):
            self._take()
        bits = self._range()
        while True:
            name = self._take()[1]
            self.widths[name] = bits
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self._peek()[1] == ",":
                self._take(",")
                continue
            self._take(";")
            return

    def _expression(self):
        token = self._peek()
        if token[1] == "{":
            self._take("{")
            bits = []
            while True:
                bits += self._expression()
                if self._peek()[1] == ",":
                    self._take(",")
                    continue
                self._take("}")
                return bits
        if token[0] == "const":
            self._take()
            return constant_bits(token[1])
        if token[0] != "id":
            raise NetlistError(f"unparsed connection {token[1]!r}")
        name = self._take()[1]
        if self._peek()[1] == "[":
            self._take("[")
            msb = int(self._take()[1])
            if self._peek()[1] == ":":
                self._take(":")
                lsb = int(self._take()[1])
                self._take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            self._take("]")
            return [f"{name}[{msb}]"]
        bits = self.widths.get(name)
        if bits is None:
            return [name]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def _assign(self):
        self._take("assign")
        left = self._expression()
        self._take("=")
        right = self._expression()
        self._take(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of unequal widths near {left[0]}")
        for target, source in zip(left, right):
            self._union(target, source)

    def _instance(self):
        cell = self._take()[1]
        if self._peek()[1] == "#":
            raise NetlistError(f"parameterised instance of {cell}")
        name = self._take()[1]
        self._take("(")
        connections = {}
        while self._peek()[1] != ")":
            self._take(".")
            pin = self._take()[1]
            self._take("(")
            bits = [] if self._peek()[1] == ")" else self._expression()
            self._take(")")
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for offset, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{offset}]"] = bit
            if self._peek()[1] == ",":
                self._take(",")
        self._take(")")
        self._take(";")
        if cell not in self.pins or cell in self.passive:
            if connections and not PASSIVE.fullmatch(cell):
                raise NetlistError(f"instance {name} of {cell}, which no Liberty file defines")
            self.passive.add(cell)
            self.pins.setdefault(cell, {}).update((pin, "passive") for pin in connections)
        for pin in connections:
            if pin not in self.pins[cell]:
                raise NetlistError(f"instance {name}: {cell} has no pin {pin}")
        self.instances[name] = (cell, connections)

    # nets
    def _find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def _union(self, first, second):
        first, second = self._find(first), self._find(second)
        if first == second:
            return
        # constants and ports stay the representative
        if second.startswith("1'b") or second.split("[")[0] in self.ports:
            first, second = second, first
        self.parent[second] = first

    def net(self, bit):
        return self._find(bit)

    def _index(self):
        self.drivers = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                for bit in self._port_bits(port):
                    self.drivers[self.net(bit)] = ("", bit)
        for name, (cell, connections) in self.instances.items():
            for pin, bit in connections.items():
                net = self.net(bit)
                direction = self.pins[cell][pin]
                if direction == "output":
                    if net in self.drivers and not net.startswith("1'b"):
                        other = self.drivers[net]
                        raise NetlistError(f"net {net} has two drivers, {other[0]}/{other[1]} and {name}/{pin}")
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))

    def _port_bits(self, port):
        bits = self.widths.get(port)
        if bits is None:
            return [port]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]

    def driver(self, net):
        return self.drivers.get(self.net(net))

    def pin_net(self, instance, pin):
        cell, connections = self.instances[instance]
        if pin not in connections:
            raise NetlistError(f"{instance} ({cell}) has no connection on {pin}")
        return self.net(connections[pin])

    def cell(self, instance):
        return self.instances[instance][0]

    def find(self, pattern):
        regex = re.compile(pattern)
        return sorted(name for name in self.instances if regex.fullmatch(name))

    def one(self, pattern):
        found = self.find(pattern)
        if len(found) != 1:
            raise NetlistError(f"expected one instance matching {pattern}, found {len(found)}")
        return found[0]


# cells without logic that may still touch a net
PASSIVE = re.compile(r"bondpad_\w+")

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)")
INVERTER = re.compile(r"sg13g2_inv_\d+")


def stub_models(netlist, path, models):
    """Write empty modules, with their pins as inputs, for passive cells that no model file defines."""
    defined = set()
    for model in models:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(model).read_text(), flags=re.M))
    lines = []
    for cell in sorted(netlist.passive - defined):
        pins = sorted(netlist.pins[cell])
        lines.append(f"module {cell} ({', '.join(pins)});")
        lines += [f"  input {pin};" for pin in pins]
        lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
