# Gate-level netlist and cell library reader

import itertools
import re


class NetlistError(Exception):
    pass


# Read the cells of a Liberty file: pin directions, output functions and whether the cell stores state
def read_liberty(path, cells=None):
    if cells is None:
        cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)
            if match:
                cell = {"name": match.group(1), "pins": {}, "functions": {}, "sequential": False}
                cells[cell["name"]] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]$]+)"?\s*\)\s*\{', text)
                if match and (pin is None or match.group(1) == "bus"):
                    pin = match.group(2)
                    pin_depth = depth
                elif re.match(r'(ff|latch|statetable|ff_bank|latch_bank)\s*\(', text) or \
                        re.match(r'clock_gating_integrated_cell\s*:', text):
                    cell["sequential"] = True
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', text)
                    if match:
                        cell["pins"][pin] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"\s*;', text)
                    if match:
                        cell["functions"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# Read the cells of several Liberty files and the modules of hardened blocks' netlists
def read_libraries(liberty_paths, block_paths):
    cells = {}
    for path in liberty_paths:
        read_liberty(path, cells)
    blocks = {}
    for path in block_paths:
        blocks.update(read_verilog(path))
    return cells, blocks


# Evaluate a Liberty function for one assignment of its inputs
def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b",
                        lambda m: m.group(1) if m.group(1) in ("not", "and", "or") else str(values[m.group(1)]),
                        expression)
    return bool(eval(expression))


# Say how an output follows one input: +1 (buffering), -1 (inverting), 0 (neither alone)
def unateness(function, pin):
    names = sorted(set(re.findall(r"\b([A-Za-z_]\w*)\b", function)))
    if pin not in names:
        return None
    others = [name for name in names if name != pin]
    seen = set()
    for combination in itertools.product((False, True), repeat=len(others)):
        values = dict(zip(others, (int(v) for v in combination)))
        low = evaluate(function, {**values, pin: 0})
        high = evaluate(function, {**values, pin: 1})
        if low != high:
            seen.add(1 if high else -1)
    if seen == {1}:
        return 1
    if seen == {-1}:
        return -1
    return 0


def tokens(text):
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
    for match in pattern.finditer(text):
        yield match.group(0)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        if port in self.widths:
            msb, lsb = self.widths[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
        return [port]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


# Read a structural Verilog netlist as written by a placer: declarations, cell instances and assigns
def read_verilog(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    words = list(tokens(text))
    position = 0

    def statement():
        nonlocal position
        start = position
        while words[position] != ";":
            position += 1
        position += 1
        return words[start:position - 1]

    module = None
    while position < len(words):
        word = words[position]
        if word == "module":
            parts = statement()
            module = Module(strip_escape(parts[1]))
            module.ports = [strip_escape(p) for p in parts[2:] if p not in "(),"]
            modules[module.name] = module
        elif word == "endmodule":
            position += 1
            module = None
        elif module is None:
            position += 1
        elif word in ("input", "output", "inout", "wire"):
            parts = statement()
            width = None
            rest = parts[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                name = strip_escape(name)
                if word != "wire":
                    module.directions[name] = word
                if width is not None:
                    module.widths[name] = width
        elif word == "assign":
            parts = statement()
            equal = parts.index("=")
            left = expression_bits(parts[1:equal], module)
            right = expression_bits(parts[equal + 1:], module)
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
            module.assigns.extend(zip(left, right))
        else:
            parts = statement()
            instance = Instance(strip_escape(parts[0]), strip_escape(parts[1]))
            index = 3
            while index < len(parts) - 1:
                if parts[index] == ".":
                    pin = strip_escape(parts[index + 1])
                    depth = 0
                    inner = []
                    index += 2
                    while True:
                        token = parts[index]
                        if token == "(":
                            depth += 1
                            if depth == 1:
                                index += 1
                                continue
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        inner.append(token)
                        index += 1
                    instance.pins[pin] = inner
                index += 1
            module.instances.append(instance)
    for module in modules.values():
        for instance in module.instances:
            instance.pins = {pin: expression_bits(inner, module) for pin, inner in instance.pins.items()}
    return modules


# Turn a connection expression into its bits, most significant first
def expression_bits(parts, module):
    parts = [p for p in parts if p not in ("{", "}")]
    bits = []
    index = 0
    while index < len(parts):
        token = parts[index]
        if token == ",":
            index += 1
            continue
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            bits.extend(f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1))
            index += 1
            continue
        name = strip_escape(token)
        if token.startswith("\\"):
            bits.append(name)
            index += 1
        elif index + 1 < len(parts) and parts[index + 1] == "[":
            if parts[index + 3] == ":":
                msb, lsb = int(parts[index + 2]), int(parts[index + 4])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                index += 6
            else:
                bits.append(f"{name}[{parts[index + 2]}]")
                index += 4
        else:
            bits.extend(module.port_bits(name))
            index += 1
    return bits


# Connections of one module level: the pins on each net, and the driver of each net
class Level:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.loads = {}
        self.driver = {}
        self.instances = {instance.name: instance for instance in module.instances}
        alias = {}
        for left, right in module.assigns:
            alias[left] = right
        self.alias = alias
        for port in module.ports:
            for bit in module.port_bits(port):
                if module.directions.get(port) == "input":
                    self.driver[bit] = ("port", port, bit)
                else:
                    self.loads.setdefault(self.net(bit), []).append(("port", port, bit))
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                direction = pin_direction(instance.cell, pin, cells, blocks)
                if direction is None:
                    raise NetlistError(f"{module.name}: pin {pin} of {instance.cell} {instance.name} is unknown")
                names = pin_bits(instance.cell, pin, bits, blocks)
                for pin_bit, net in zip(names, bits):
                    net = self.net(net)
                    if direction == "output":
                        self.driver[net] = ("cell", instance, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append(("cell", instance, pin_bit))

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        return name


def pin_direction(cell, pin, cells, blocks):
    if cell in blocks:
        return blocks[cell].directions.get(pin)
    if cell in cells:
        if pin in cells[cell]["pins"]:
            return cells[cell]["pins"][pin]
        bit = next((name for name in cells[cell]["pins"] if name.startswith(pin + "[")), None)
        return cells[cell]["pins"].get(bit) if bit else None
    return None


def pin_bits(cell, pin, bits, blocks):
    if cell in blocks:
        names = blocks[cell].port_bits(pin)
        if len(names) != len(bits):
            raise NetlistError(f"pin {pin} of {cell} has {len(names)} bits, connected to {len(bits)}")
        return names
    if len(bits) == 1:
        return [pin]
    return [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
