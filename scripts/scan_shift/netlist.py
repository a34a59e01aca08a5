import re

TOKEN = re.compile(
    r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S",
    re.DOTALL,
)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, top):
        self.top = top
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}
        self.modules = []

    def find(self, net):
        root = net
        while root in self.aliases:
            root = self.aliases[root]
        while net != root:
            parent = self.aliases[net]
            self.aliases[net] = root
            net = parent
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # constants and ports stay the representative of their group
        if first.startswith("1'b") or (first in self.port_bits and not second.startswith("1'b")):
            self.aliases[second] = first
        else:
            self.aliases[first] = second

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    @property
    def port_bits(self):
        if not hasattr(self, "_port_bits"):
            self._port_bits = {bit for port in self.ports for bit in self.bits(port)}
        return self._port_bits


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("/*") or token.startswith("//"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        yield token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule", "endprimitive"):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


def expression(netlist, items, position):
    # returns the bit list of one expression and the position after it
    token = items[position]
    if token == "{":
        result = []
        position += 1
        while items[position] != "}":
            if items[position] == ",":
                position += 1
                continue
            part, position = expression(netlist, items, position)
            result.extend(part)
        return result, position + 1
    if token[0].isdigit() or token[0] == "'":
        return constant_bits(token), position + 1
    position += 1
    if position < len(items) and items[position] == "[":
        high = int(items[position + 1])
        if items[position + 2] == ":":
            low = int(items[position + 3])
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)], position + 5
        return [f"{token}[{high}]"], position + 3
    return netlist.bits(token), position


def parse(path, top):
    with open(path, errors="replace") as handle:
        text = handle.read()
    netlist = Netlist(top)
    inside = False
    for items in statements(text):
        if not items:
            continue
        keyword = items[0]
        if keyword == "module":
            netlist.modules.append(items[1])
            inside = items[1] == top
            continue
        if keyword == "endmodule":
            inside = False
            continue
        if not inside:
            continue
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "logic"):
            position = 1
            while position < len(items) and items[position] in ("wire", "reg", "logic", "signed", "tri"):
                position += 1
            width = None
            if position < len(items) and items[position] == "[":
                width = (int(items[position + 1]), int(items[position + 3]))
                position += 5
            for name in items[position:]:
                if name == ",":
                    continue
                if width is not None:
                    netlist.widths[name] = width
                if keyword != "wire" and keyword in ("input", "output", "inout"):
                    netlist.ports[name] = keyword
            continue
        if keyword == "assign":
            equal = items.index("=")
            left, _ = expression(netlist, items, 1)
            right, _ = expression(netlist, items, equal + 1)
            for first, second in zip(reversed(left), reversed(right)):
                netlist.join(first, second)
            continue
        if keyword in ("supply0", "supply1", "parameter", "localparam", "timescale"):
            continue
        cell = keyword
        position = 1
        if items[position] == "#":
            depth = 0
            while True:
                if items[position] == "(":
                    depth += 1
                elif items[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        name = items[position]
        position += 2
        pins = {}
        while position < len(items) and items[position] != ")":
            if items[position] == ",":
                position += 1
                continue
            if items[position] != ".":
                raise ValueError(f"{path}: instance {name} of {cell} uses ordered connections")
            pin = items[position + 1]
            position += 3
            if items[position] == ")":
                bits = []
            else:
                bits, position = expression(netlist, items, position)
            pins[pin] = bits
            position += 1
        netlist.instances.append(Instance(name, cell, pins))
    if top not in netlist.modules:
        raise ValueError(f"{path}: no module {top}")
    return netlist
