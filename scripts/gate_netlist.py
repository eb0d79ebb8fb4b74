import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<literal>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        if kind != "space":
            tokens.append((kind, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {token[1]!r} at offset {token[2]}")
        self.index += 1
        return token

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def bits(self):
        """One connection: a list of net names, most significant bit first."""
        if self.peek() == "{":
            self.take("{")
            result = []
            while True:
                result.extend(self.bits())
                if self.take()[1] == "}":
                    return result
        kind, text, _, _ = self.take()
        if kind == "literal":
            return [text]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"unexpected {text!r} in a connection")
        if self.peek() == "[":
            self.take("[")
            high = self.take()[1]
            if self.peek() == ":":
                self.take(":")
                low = self.take()[1]
                self.take("]")
                step = 1 if int(low) >= int(high) else -1
                return [f"{text}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            self.take("]")
            return [f"{text}[{high}]"]
        return [text]


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.aliases = []
        self.parse()

    def parse(self):
        parser = Parser(self.text)
        while parser.peek() is not None and parser.peek() != "module":
            parser.take()
        parser.take("module")
        self.module = parser.take()[1]
        parser.skip_to(";")
        while True:
            word = parser.peek()
            if word is None:
                raise NetlistError("no endmodule")
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(parser)
            elif word == "assign":
                parser.take()
                left = parser.bits()
                parser.take("=")
                right = parser.bits()
                parser.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                self.aliases.extend(zip(left, right))
            else:
                self.instance(parser)

    def declaration(self, parser):
        direction = parser.take()[1]
        width = None
        if parser.peek() == "[":
            parser.take("[")
            high = int(parser.take()[1])
            parser.take(":")
            low = int(parser.take()[1])
            parser.take("]")
            width = (high, low)
        while True:
            name = parser.take()[1]
            if width:
                self.buses[name] = width
            if direction in ("input", "output", "inout"):
                self.ports[name] = direction
            if parser.take()[1] == ";":
                return

    def instance(self, parser):
        cell_token = parser.take()
        if parser.peek() == "#":
            parser.take("#")
            parser.take("(")
            depth = 1
            while depth:
                symbol = parser.take()[1]
                depth += {"(": 1, ")": -1}.get(symbol, 0)
        name = parser.take()[1]
        parser.take("(")
        instance = Instance(cell_token[1], name, cell_token[2], None)
        while parser.peek() != ")":
            parser.take(".")
            pin = parser.take()[1]
            parser.take("(")
            instance.pins[pin] = [] if parser.peek() == ")" else parser.bits()
            parser.take(")")
            if parser.peek() == ",":
                parser.take(",")
        parser.take(")")
        instance.end = parser.take(";")[3]
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = instance

    def port_bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = 1 if low >= high else -1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


class CellLibrary:
    """Pin directions and the function of each cell, from its Verilog model."""

    MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
    DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", re.MULTILINE)
    PRIMITIVE = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*;", re.MULTILINE)

    def __init__(self, paths):
        self.directions = {}
        self.functions = {}
        for path in paths:
            with open(path) as handle:
                text = handle.read()
            for match in self.MODULE.finditer(text):
                cell, body = match.group(1), match.group(3)
                pins = {}
                for declaration in self.DECLARATION.finditer(body):
                    for pin in declaration.group(3).split(","):
                        pins[pin.strip()] = declaration.group(1)
                self.directions[cell] = pins
                function = body.split("// Function", 1)[-1].split("// Timing", 1)[0]
                self.functions[cell] = [(primitive.group(1), [word.strip() for word in primitive.group(2).split(",")])
                                        for primitive in self.PRIMITIVE.finditer(function)]
        if not self.directions:
            raise NetlistError("no cell models read")

    def direction(self, cell, pin):
        if cell not in self.directions:
            raise NetlistError(f"no model for the cell {cell}")
        if pin not in self.directions[cell]:
            raise NetlistError(f"the cell {cell} has no pin {pin}")
        return self.directions[cell][pin]

    def single_gate(self, cell, gate):
        """Input and output of a cell whose whole function is one buf or not gate, else None."""
        pins = self.directions.get(cell, {})
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        function = self.functions.get(cell, [])
        if len(inputs) == 1 and len(outputs) == 1 and len(function) == 1:
            primitive, terminals = function[0]
            if primitive == gate and terminals == [outputs[0], inputs[0]]:
                return inputs[0], outputs[0]
        return None

    def is_scan_flop(self, cell):
        pins = self.directions.get(cell, {})
        return pins.get("SCD") == "input" and pins.get("CLK") == "input"


class Connectivity:
    """Drivers and loads of every net, with assign aliases joined."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.parent = {}
        for left, right in netlist.aliases:
            self.join(left, right)
        self.drivers = {}
        self.loads = {}
        for name, direction in netlist.ports.items():
            for bit in netlist.port_bits(name):
                key = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(key, []).append(("port", bit))
                else:
                    self.loads.setdefault(key, []).append(("port", bit))
        for instance in netlist.instances.values():
            for pin, nets in instance.pins.items():
                direction = library.direction(instance.cell, pin)
                for bit, net in enumerate(reversed(nets)):
                    if "'" in net or net.isdigit():
                        continue
                    key = self.find(net)
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(key, []).append((instance.name, pin_bit))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def net_of(self, instance, pin):
        nets = self.netlist.instances[instance].pins.get(pin, [])
        if len(nets) != 1:
            return None
        return self.find(nets[0])

    def driver(self, net):
        drivers = self.drivers.get(self.find(net), [])
        if len(drivers) != 1:
            return None
        return drivers[0]
