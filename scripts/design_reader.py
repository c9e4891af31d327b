# ==============================================================================
# design_reader.py
# Readers for flat netlists, DEF components and cell LEF
# ==============================================================================

import glob
import os
import re


class ReadError(Exception):
    pass

# ------------------------------------------------------------------------------
# Cell LEF
# ------------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.pins = {}


def read_lef_cells(folder):
    paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not paths:
        raise ReadError(f"no LEF files in {folder}")

    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = Cell(words[1])
                    cells[cell.name] = cell
                    pin = None
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cell.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                    cell.pins.setdefault(pin, None)
                elif words[0] == "DIRECTION" and pin is not None:
                    cell.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell.name:
                        cell = None
    return cells


def is_physical_only(cell):
    """Tap, fill and decap cells, which carry no logic."""
    kind = cell.kind or ""
    return kind in ("CORE WELLTAP", "CORE SPACER") or kind.startswith("ENDCAP")

# ------------------------------------------------------------------------------
# DEF components
# ------------------------------------------------------------------------------

def read_def_components(path):
    """Instance name and cell of every component."""
    with open(path) as handle:
        text = handle.read()

    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not match:
        raise ReadError(f"{path}: no COMPONENTS section")

    components = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ReadError(f"{path}: unreadable component '{statement.strip()[:80]}'")
        components.append((words[1], words[2]))

    if len(components) != int(match.group(1)):
        raise ReadError(f"{path}: COMPONENTS declares {match.group(1)}, found {len(components)}")
    return components

# ------------------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.X | re.S)

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "wand", "wor"}


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ReadError(f"{path}:{line}: unreadable text '{text[position:position + 40]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
            tokens.append(("name", value, line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    if position != len(text):
        raise ReadError(f"{path}:{line}: unreadable text '{text[position:position + 40]}'")
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def fail(self, message):
        raise ReadError(f"{self.path}:{self.peek()[2]}: {message}")

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.fail(f"expected {value or kind}, found '{token[1]}'")
        self.index += 1
        return token[1]

    def accept(self, value):
        if self.peek()[1] == value and self.peek()[0] == "symbol":
            self.index += 1
            return True
        return False

    def integer(self):
        return int(self.take(kind="number"))

    def range(self):
        self.take("[")
        high = self.integer()
        low = high
        if self.accept(":"):
            low = self.integer()
        self.take("]")
        return high, low

    # Expressions as lists of bits, most significant first
    def bits(self, netlist):
        token = self.peek()
        if token[0] == "number":
            value = self.take()
            if "'" not in value:
                self.fail(f"bare number '{value}' in a connection")
            width = int(value.split("'")[0] or 32)
            return [f"const:{value}"] * width
        if self.accept("{"):
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                self.take("{")
                inner = self.bits_list(netlist)
                self.take("}")
                self.take("}")
                return inner * count
            result = self.bits_list(netlist)
            self.take("}")
            return result
        name = self.take(kind="name")
        if self.peek()[1] == "[":
            high, low = self.range()
            return [f"{name}[{i}]" for i in span(high, low)]
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            return [f"{name}[{i}]" for i in span(high, low)]
        return [name]

    def bits_list(self, netlist):
        result = self.bits(netlist)
        while self.accept(","):
            result += self.bits(netlist)
        return result

    def names(self):
        result = [self.take(kind="name")]
        while self.accept(","):
            result.append(self.take(kind="name"))
        return result

    def declaration(self, netlist):
        keyword = self.take()
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        if self.peek()[1] == "signed":
            self.take()
        width = self.range() if self.peek()[1] == "[" else None
        for name in self.names():
            if width:
                netlist.ranges[name] = width
            if keyword in ("input", "output", "inout"):
                netlist.ports[name] = keyword
        self.take(";")

    def assign(self, netlist):
        self.take("assign")
        while True:
            left = self.bits(netlist)
            self.take("=")
            right = self.bits(netlist)
            if len(left) != len(right):
                self.fail("assign with sides of different widths")
            netlist.assigns += list(zip(left, right))
            if not self.accept(","):
                break
        self.take(";")

    def instance(self, netlist):
        cell = self.take(kind="name")
        if self.accept("#"):
            self.skip_group()
        instance = Instance(cell, self.take(kind="name"))
        if self.peek()[1] == "[":
            self.fail("instance arrays are not read")
        self.take("(")
        if not self.accept(")"):
            while True:
                if not self.accept("."):
                    self.fail(f"{instance.name}: connections by order are not read")
                pin = self.take(kind="name")
                self.take("(")
                instance.pins[pin] = [] if self.peek()[1] == ")" else self.bits(netlist)
                self.take(")")
                if not self.accept(","):
                    break
            self.take(")")
        self.take(";")
        netlist.instances.append(instance)

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            depth += {"(": 1, ")": -1}.get(value, 0)

    def module(self):
        self.take("module")
        netlist = Netlist(self.take(kind="name"))
        if self.accept("("):
            while not self.accept(")"):
                value = self.take()
                if value in DECLARATIONS:
                    self.fail("ports declared in the module header are not read")
        self.take(";")

        while self.peek()[1] != "endmodule":
            word = self.peek()
            if word[0] == "end":
                self.fail("module without endmodule")
            if word[1] in DECLARATIONS:
                self.declaration(netlist)
            elif word[1] == "assign":
                self.assign(netlist)
            elif word[0] == "name":
                self.instance(netlist)
            else:
                self.fail(f"unreadable statement at '{word[1]}'")
        self.take("endmodule")
        return netlist


def span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def read_verilog(path):
    """The one module of a flat gate-level netlist."""
    with open(path) as handle:
        tokens = tokenize(handle.read(), path)

    parser = Parser(tokens, path)
    modules = []
    while parser.peek()[0] != "end":
        modules.append(parser.module())

    if len(modules) != 1:
        names = ", ".join(module.name for module in modules) or "none"
        raise ReadError(f"{path}: expected one flat module, found {len(modules)} ({names})")
    return modules[0]


def read_cell_names(path):
    """Instance name and cell of every instance, from Verilog or DEF."""
    if path.endswith(".def"):
        return read_def_components(path)
    return [(instance.name, instance.cell) for instance in read_verilog(path).instances]
