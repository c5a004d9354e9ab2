import gzip
import re
import sys
import traceback


class InputError(Exception):
    pass


# VERDICT LINES
def verdict(target, passed, figure, limit, detail=""):
    line = f"{'PASS' if passed else 'FAIL'} {target} {figure} (limit {limit})"
    print(line + (f": {detail}" if detail else ""))
    return passed


def run_check(target, limit, check):
    # An input that can't be read, or any other crash, ends as a FAIL line and a non-zero exit.
    try:
        passed = check()
    except InputError as error:
        verdict(target, False, "unread", limit, str(error))
        sys.exit(2)
    except Exception as error:
        traceback.print_exc()
        verdict(target, False, "unread", limit, f"{type(error).__name__}: {error}")
        sys.exit(2)
    sys.exit(0 if passed else 1)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as file:
                return file.read()
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.directions = {}

    def direction(self, pin):
        # A bus pin is listed bit by bit in LEF; a whole-bus name falls back on its first bit.
        if pin in self.directions:
            return self.directions[pin]
        base = pin.split("[")[0]
        for name, direction in self.directions.items():
            if name.split("[")[0] == base:
                return direction
        raise InputError(f"master {self.name} has no pin {pin} in LEF")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master.directions[pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    if not masters:
        raise InputError(f"no MACRO in {' '.join(paths)}")
    return masters


# LIBERTY
# Only the sequential libraries are read: each cell's flip-flop, latch or clock gate group and its
# clock pins. Every other cell is combinational here.
class Sequential:
    def __init__(self, name):
        self.name = name
        self.kind = "combinational"
        self.clock_pins = set()


def read_sequential_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in read_text(path).splitlines():
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if match and "{" in text:
                cell = Sequential(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and "{" in text:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r"ff\s*\(", text):
                    cell.kind = "flop"
                elif re.match(r"latch\s*\(", text):
                    cell.kind = "latch"
                elif text.startswith("clock_gating_integrated_cell"):
                    cell.kind = "gate"
                elif pin is not None and re.match(r"(clock|clock_gate_clock_pin)\s*:\s*true", text):
                    cell.clock_pins.add(pin)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not any(cell.kind != "combinational" for cell in cells.values()):
        raise InputError(f"no sequential cell in {' '.join(paths)}")
    return cells


# VERILOG
# Gate-level netlists as the place-and-route tool writes them. Every statement must be one of a
# port, wire, assign or instance statement; anything else stops the reader.
TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+)|"
                   r"([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|([()\[\]{},;:.=#]))", re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if not rest:
                return tokens
            raise InputError(f"{path}: cannot parse near '{' '.join(rest[:40].split())}'")
        position = match.end()
        comment, escaped, constant, name, number, mark = match.groups()
        if comment:
            continue
        if escaped:
            tokens.append(("name", escaped[1:]))
        elif constant:
            tokens.append(("constant", constant))
        elif name:
            tokens.append(("name", name))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("mark", mark))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port bit: direction
        self.ranges = {}         # vector: (msb, lsb)
        self.instances = {}      # instance: master
        self.connections = {}    # net bit: [(instance, pin bit)]
        self.aliases = []        # (net bit, net bit) from assign statements


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value and token[1] != value):
            raise InputError(f"{self.path}: expected {value or kind} at token {self.index}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def vector_range(self):
        self.take("mark", "[")
        msb = int(self.take("number"))
        self.take("mark", ":")
        lsb = int(self.take("number"))
        self.take("mark", "]")
        return msb, lsb

    def expression(self, module):
        # A list of net bits, most significant first; a constant gives None for each of its bits.
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("mark", "}")
                return bits
        if kind == "constant":
            self.take()
            return [None] * int(value.split("'")[0])
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take()
                msb = int(self.take("number"))
                if self.peek()[1] == ":":
                    self.take()
                    lsb = int(self.take("number"))
                    self.take("mark", "]")
                    step = -1 if msb >= lsb else 1
                    return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
                self.take("mark", "]")
                return [f"{value}[{msb}]"]
            if value in module.ranges:
                msb, lsb = module.ranges[value]
                step = -1 if msb >= lsb else 1
                return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [value]
        raise InputError(f"{self.path}: unexpected {value!r} in a connection")

    def module(self):
        self.take("name", "module")
        module = Module(self.take("name"))
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                self.take()
            self.take("mark", ")")
        self.take("mark", ";")
        while True:
            kind, word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.take()
                vector = self.vector_range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take("name")
                    bits = [name]
                    if vector:
                        module.ranges[name] = vector
                        step = -1 if vector[0] >= vector[1] else 1
                        bits = [f"{name}[{bit}]" for bit in range(vector[0], vector[1] + step, step)]
                    if word != "wire":
                        for bit in bits:
                            module.ports[bit] = word
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    break
                self.take("mark", ";")
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("mark", "=")
                right = self.expression(module)
                self.take("mark", ";")
                if len(left) != len(right):
                    raise InputError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.aliases += [(a, b) for a, b in zip(left, right) if a and b]
            elif kind == "name":
                master = self.take()
                instance = self.take("name")
                self.take("mark", "(")
                while self.peek()[1] != ")":
                    self.take("mark", ".")
                    pin = self.take("name")
                    self.take("mark", "(")
                    bits = self.expression(module) if self.peek()[1] != ")" else []
                    self.take("mark", ")")
                    for offset, net in enumerate(bits):
                        pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                        if net is not None:
                            module.connections.setdefault(net, []).append((instance, pin_bit))
                    if self.peek()[1] == ",":
                        self.take()
                self.take("mark", ")")
                self.take("mark", ";")
                module.instances[instance] = master
            else:
                raise InputError(f"{self.path}: unexpected {word!r} in module {module.name}")


def read_netlist(path):
    parser = Parser(tokenize(read_text(path), path), path)
    modules = {}
    while parser.peek()[0] is not None:
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise InputError(f"{path}: no module")
    for module in modules.values():
        merge_aliases(module)
    return modules


def merge_aliases(module):
    # An assign joins two nets into one; the connections move to the right-hand net.
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in module.aliases:
        parent[root(left)] = root(right)
    for net in list(module.connections):
        target = root(net)
        if target != net:
            module.connections.setdefault(target, []).extend(module.connections.pop(net))
    module.net_of_port = {port: root(port) for port in module.ports}


def vt_of(master):
    match = re.search(r"_(R|L|SL)$", master)
    return match.group(1) if match else None
