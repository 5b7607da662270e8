import gzip
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\];,.:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}          # pin name -> bit nets, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []         # names in header order
        self.directions = {}    # port name -> input, output or inout
        self.ranges = {}        # bus name -> (msb, lsb)
        self.instances = []
        self.assigns = {}       # bit net -> bit net that drives it

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        found = set()
        for port in self.ports:
            if self.directions.get(port) == direction:
                found.update(self.bits(port))
        return found


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.path = path

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
        raise NetlistError(f"{self.path}: {message} near '{context}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found '{token}'")
        return int(token)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    # Bit nets of one expression, most significant first. A constant bit becomes 1'b0 or 1'b1.
    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            width, value = token.split("'", 1)
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base != "b":
                self.fail(f"constant {token} is not binary")
            digits = digits.rjust(int(width or len(digits)), "0")
            return [f"1'b{digit}" for digit in digits]
        name = plain(token)
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        msb = self.number()
        if self.peek() == ":":
            self.take()
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    def declaration(self, module, kind):
        bus = self.range() if self.peek() == "[" else None
        while True:
            name = plain(self.take())
            if bus is not None:
                module.ranges[name] = bus
            if kind in DIRECTIONS:
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.fail(f"parameters on an instance of {master}")
        instance = Instance(master, plain(self.take()))
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = plain(self.take())
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(plain(self.take()))
            if self.peek() == "(":
                self.take()
                while self.peek() != ")":
                    token = self.take()
                    if token != ",":
                        module.ports.append(plain(token))
                self.take(")")
            self.take(";")
            while True:
                token = self.take()
                if token == "endmodule":
                    break
                if token in DIRECTIONS or token == "wire":
                    self.declaration(module, token)
                elif token == "assign":
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    if len(left) != len(right):
                        self.fail("assign of unequal widths")
                    module.assigns.update(zip(left, right))
                else:
                    self.instance(module, plain(token))
            found[module.name] = module
        return found


def read_modules(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(read_text(path), path).modules())
    return modules


def cell_outputs(model_paths):
    """Output pins of every cell in the kit's Verilog models, by module name."""
    outputs = {}
    for path in model_paths:
        current = None
        for line in read_text(path).splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                current = match.group(1)
                outputs[current] = set()
                continue
            match = re.match(r"\s*output\s+([^;]+);", line)
            if match and current:
                outputs[current].update(name.strip() for name in match.group(1).split(","))
    return outputs
