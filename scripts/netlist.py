# Gate-level netlist and Liberty reader
import glob
import gzip
import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
MACRO_NAMES = ("fakeregfile_128x64", "fakeram_256x128")
CELL_SUFFIX = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>L|R|SL|SRAM)$")
SPARE_PREFIX = "spare_"


class ParseError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = []
        self.is_flop = False
        self.is_latch = False
        self.is_clock_gate = False
        self.gate_clock_pin = None
        self.gate_output_pin = None

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def buffer_kind(self):
        # Return "buffer" or "inverter" for a one-input, one-output cell that passes its input
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or self.is_flop or self.is_latch:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "").replace("(", "").replace(")", "")
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
        return None


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")


def read_liberty(path, cells):
    # Keep the pins, functions, registers and clock-gate roles of each cell
    stack = []
    cell = None
    pin = None
    with open_text(path) as stream:
        for line in stream:
            opens = line.count("{")
            closes = line.count("}")
            if opens:
                match = GROUP.match(line)
                kind = match.group(1) if match else ""
                name = match.group(2).strip() if match else ""
                if kind == "cell" and len(stack) == 1:
                    cell = Cell(name)
                    cells[name] = cell
                elif cell is not None and kind in ("pin", "bus") and stack[-1] == "cell":
                    pin = name
                elif cell is not None and kind == "ff":
                    cell.is_flop = True
                elif cell is not None and kind == "latch":
                    cell.is_latch = True
                stack.append(kind)
                for _ in range(opens - 1):
                    stack.append("")
            elif cell is not None and ":" in line:
                match = ATTRIBUTE.match(line)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    inside = stack[-1] if stack else ""
                    if inside in ("pin", "bus") and pin is not None:
                        if key == "direction":
                            cell.pins[pin] = value
                        elif key in ("function", "state_function"):
                            cell.functions[pin] = value
                        elif key == "clock_gate_clock_pin" and value == "true":
                            cell.gate_clock_pin = pin
                        elif key == "clock_gate_out_pin" and value == "true":
                            cell.gate_output_pin = pin
                    elif inside == "ff" and key == "clocked_on":
                        cell.clock_pins = re.findall(r"[A-Za-z_]\w*", value)
                    elif inside == "cell" and key == "clock_gating_integrated_cell":
                        cell.is_clock_gate = True
            for _ in range(closes):
                if not stack:
                    raise ParseError(f"{path}: unbalanced braces")
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
                elif kind in ("pin", "bus"):
                    pin = None
    if stack:
        raise ParseError(f"{path}: {len(stack)} groups left open")


def kit_cells(corner="TT"):
    # Read one flavour of each standard-cell group and the two macros
    # Functions and pins are the same in every threshold flavour, so the RVT
    # files stand for all of them and cells are looked up by base name.
    files = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_*_RVT_{corner}_nldm_2*.lib*")))
    groups = {}
    for path in files:
        group = os.path.basename(path).split("_")[1]
        groups.setdefault(group, path)
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        if group not in groups:
            raise ParseError(f"no {group} Liberty for {corner} under {LIB_DIR}")
    cells = {}
    for group in sorted(groups):
        read_liberty(groups[group], cells)
    base_cells = {}
    for name, cell in cells.items():
        match = CELL_SUFFIX.match(name)
        if match:
            base_cells[match.group("base")] = cell
    for name in MACRO_NAMES:
        macro = {}
        read_liberty(os.path.join(LIB_DIR, name + ".lib"), macro)
        if name not in macro:
            raise ParseError(f"{name}.lib has no cell {name}")
        base_cells[name] = macro[name]
    return base_cells


def is_spare(instance):
    # Tell a spare cell by the prefix of its name
    return instance.name.startswith(SPARE_PREFIX)


def lookup(cells, cell_type):
    match = CELL_SUFFIX.match(cell_type)
    if match:
        return cells.get(match.group("base"))
    return cells.get(cell_type)


class Instance:
    def __init__(self, cell_type, name):
        self.cell_type = cell_type
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokenize(text):
    return TOKEN.findall(text)


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    match = re.match(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        raise ParseError(f"bad constant {token}")
    return ["'const"] * int(match.group(1))


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ParseError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise ParseError(f"{self.path}: expected '{expected}', found '{token}' near token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def expression(self, module):
        # Return the bits of a connection, most significant first
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        name = unescape(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def declaration(self, module, kind):
        self.take(kind)
        width = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = unescape(self.take())
            if width is not None:
                module.ranges[name] = width
            if kind != "wire":
                module.ports[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise ParseError(f"{self.path}: bad declaration of {name}")

    def instance(self, module):
        cell_type = unescape(self.take())
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
        instance = Instance(cell_type, unescape(self.take()))
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = unescape(self.take())
            self.take("(")
            instance.pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def module(self):
        self.take("module")
        module = Module(unescape(self.take()))
        self.skip_statement()
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                self.take("assign")
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ParseError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.aliases.extend(zip(left, right))
            elif token in ("supply0", "supply1", "tri", "reg", "parameter", "localparam"):
                self.skip_statement()
            else:
                self.instance(module)


def read_netlist(path):
    # Return the modules of a structural Verilog file by name
    if not os.path.isfile(path):
        raise ParseError(f"missing netlist {path}")
    with open(path) as stream:
        tokens = tokenize(strip_comments(stream.read()))
    parser = Parser(tokens, path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise ParseError(f"{path}: expected 'module', found '{parser.peek()}'")
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise ParseError(f"{path}: no module")
    return modules


def top_module(modules, name, path):
    if name not in modules:
        raise ParseError(f"{path} has no module {name}")
    return modules[name]


class NetMap:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first_root = self.find(first)
        second_root = self.find(second)
        if first_root != second_root:
            self.parent[first_root] = second_root
