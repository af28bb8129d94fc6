"""Connectivity of a flat structural Verilog netlist."""

import gzip
import re
from dataclasses import dataclass, field
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENTS = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)
SIGNALS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)       # name: (direction, msb, lsb) or (direction, None, None)
    port_order: list = field(default_factory=list)
    instances: list = field(default_factory=list)   # (master, name, {pin: [nets]})
    assigns: list = field(default_factory=list)     # ([left nets], [right nets])


def read_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = TOKEN.findall(COMMENTS.sub(" ", read_text(path)))
        self.index = 0

    def fail(self, message):
        raise NetlistError(f"{self.path}: {message} near token {self.index}: "
                           f"{' '.join(self.tokens[self.index:self.index + 8])}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}'")
        self.index += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail("expected a number")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self):
        """Nets of an expression, most significant first; constants as '1'b0' and the like."""
        token = self.take()
        if token == "{":
            nets = []
            while True:
                nets.extend(self.expression())
                separator = self.take()
                if separator == "}":
                    return nets
                if separator != ",":
                    self.fail("expected ',' or '}'")
        if "'" in token:
            return [token]
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return [name]

    def module(self):
        self.take("module")
        module = Module(plain(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(plain(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in SIGNALS:
                self.take()
                msb, lsb = self.range()
                while True:
                    name = plain(self.take())
                    if token in ("input", "output", "inout"):
                        module.ports[name] = (token, msb, lsb)
                    separator = self.take()
                    if separator == ";":
                        break
                    if separator != ",":
                        self.fail("expected ',' or ';'")
            elif token == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif token in ("parameter", "localparam", "defparam", "timeunit", "timeprecision"):
                self.skip_statement()
            else:
                master = plain(self.take())
                if self.peek() == "#":
                    self.fail("parameterised instance")
                name = plain(self.take())
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.take() != ".":
                        self.fail(f"instance {name}: connections must be by name")
                    pin = plain(self.take())
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression()
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.peek() != "module":
                self.fail("expected 'module'")
            module = self.module()
            modules[module.name] = module
        return modules


def read(path, top=None):
    """The top module of the netlist: the named one, else the one that no other instantiates."""
    modules = Parser(path).modules()
    if not modules:
        raise NetlistError(f"{path}: no module")
    if top is None:
        used = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"{path}: {len(tops)} top modules, name one")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    if any(master in modules for master, _, _ in modules[top].instances):
        raise NetlistError(f"{path}: {top} is not flat")
    return modules[top]


def port_bits(module, name):
    direction, msb, lsb = module.ports[name]
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def liberty_cells(paths):
    """Names of the cells in the Liberty files."""
    head = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
    cells = set()
    for path in paths:
        found = {match.group(1) for match in map(head.match, read_text(path).splitlines()) if match}
        if not found:
            raise NetlistError(f"{path}: no cells")
        cells |= found
    return cells


def lef_macros(paths):
    """Names of the MACROs in LEF files, with their CLASS."""
    macros = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = ""
            elif name and len(words) >= 2 and words[0] == "CLASS" and not macros[name]:
                macros[name] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[:2] == ["END", name]:
                name = None
    return macros
