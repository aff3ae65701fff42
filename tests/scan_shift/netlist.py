import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]\w*[^\n]*)
  | (?P<symbol>[()\[\]{}.,;:=#@*+\-~!&|^?<>/%'"])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
GATES = ("and", "or", "not", "buf", "nand", "nor", "xor", "xnor", "bufif0", "bufif1", "notif0", "notif1")


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # names in order
        self.direction = {}      # port name to input, output or inout
        self.range = {}          # net or port name to (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bits]})
        self.assigns = []        # (target bits, source bits)

    def bits(self, name):
        if name in self.range:
            msb, lsb = self.range[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        found = []
        for port in self.ports:
            if self.direction.get(port) == direction:
                found.extend(self.bits(port))
        return found


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        value = self.peek()
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r} at token {self.position}")
        self.position += 1
        return value

    def skip_statement(self):
        depth = 0
        while self.peek() is not None:
            value = self.take()
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == ";" and depth <= 0:
                return

    def range_(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        value = self.peek()
        if value == ")":
            return []
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        self.take()
        if "'" in value:
            width, digits = value.split("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            count = int(width) if width else 32
            if base == "b":
                text = digits.rjust(count, "0")[-count:]
            else:
                text = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:].rjust(count, "0")[-count:]
            return [f"1'b{bit}" for bit in text]
        if self.peek() == "[":
            msb, lsb = self.range_()
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(value)

    def module(self, header_only=False):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_parameters()
        if self.peek() == ";":
            self.take(";")
            return self.directions_only(module) if header_only else self.body(module)
        self.take("(")
        direction = None
        port_range = None
        while self.peek() != ")":
            value = self.take()
            if value in DIRECTIONS:
                direction = value
                port_range = None
            elif value == "[":
                self.position -= 1
                port_range = self.range_()
            elif value in ("wire", "reg", "logic", "signed", "var", ","):
                continue
            elif re.match(r"[A-Za-z_\\]", value):
                module.ports.append(value)
                if direction:
                    module.direction[value] = direction
                    if port_range:
                        module.range[value] = port_range
        self.take(")")
        self.take(";")

        if header_only:
            return self.directions_only(module)
        return self.body(module)

    def body(self, module):
        while True:
            value = self.peek()
            if value is None or value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS or value in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                module.assigns.append((target, source))
                self.skip_statement()
            elif value not in GATES and self.instance_ahead():
                self.instance(module)
            else:
                self.skip_block_or_statement()

    def skip_parameters(self):
        self.take("#")
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            depth += value == "("
            depth -= value == ")"

    def skip_block_or_statement(self):
        value = self.take()
        ends = {"specify": "endspecify", "table": "endtable", "begin": "end", "function": "endfunction",
                "task": "endtask", "case": "endcase"}
        if value in ends:
            while self.peek() not in (ends[value], None):
                self.take()
            self.take()
            return
        self.position -= 1
        self.skip_statement()

    def instance_ahead(self):
        if not re.match(r"[A-Za-z_]", self.peek()):
            return False
        second = self.peek(1)
        if second == "#":
            return True
        return second is not None and self.peek(2) == "(" and re.match(r"[A-Za-z_]", second) is not None

    def directions_only(self, module):
        # Models are read for their pin directions alone: a body declaration names the
        # direction of a port that the header lists bare.
        while self.peek() not in ("endmodule", None):
            value = self.take()
            if value in DIRECTIONS:
                while self.peek() not in (";", None):
                    name = self.take()
                    if name in module.ports:
                        module.direction[name] = value
        self.take()
        return module

    def declaration(self, module):
        kind = self.take()
        direction = kind if kind in DIRECTIONS else None
        declared_range = None
        while self.peek() not in (";", None):
            value = self.take()
            if value == "[":
                self.position -= 1
                declared_range = self.range_()
            elif value in ("wire", "reg", "logic", "signed", ","):
                continue
            elif value == "=":
                self.skip_statement()
                return
            else:
                if declared_range:
                    module.range[value] = declared_range
                if direction:
                    module.direction[value] = direction
        self.take(";")

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.skip_parameters()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def modules(self, header_only=False):
        found = {}
        while self.peek() is not None:
            if self.peek() == "module":
                module = self.module(header_only)
                found[module.name] = module
            elif self.peek() == "primitive":
                while self.peek() not in ("endprimitive", None):
                    self.take()
                self.take()
            else:
                self.take()
        return found


def read_modules(paths, header_only=False):
    found = {}
    for path in paths:
        with open(path, errors="replace") as stream:
            found.update(Parser(stream.read()).modules(header_only))
    return found
