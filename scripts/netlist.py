import os
import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.DOTALL)
DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "tri", "supply0", "supply1")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
CELL_MODEL_FOLDER = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog",
                                 "stdcell")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        result = []
        for port in self.port_order:
            if direction is None or self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


def tokens(text):
    text = COMMENT.sub(" ", text)
    position = 0
    length = len(text)
    result = []
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unreadable text at line {line}: {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
        position = match.end()
    return result


class Reader:
    def __init__(self, items, source):
        self.items = items
        self.index = 0
        self.source = source

    def peek(self):
        if self.index >= len(self.items):
            return (None, None)
        return self.items[self.index]

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.source}: unexpected end of file")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def skip_to(self, value):
        while self.take() != value:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", text.replace("_", ""))
    if not match:
        value = int(text)
        return [f"1'b{(value >> index) & 1}" for index in range(31, -1, -1)]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3)
    if any(character in "xXzZ?" for character in digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


def expression(reader, module):
    kind, value = reader.peek()
    if value == "{":
        reader.take()
        bits = []
        while True:
            if reader.peek()[0] == "number" and reader.items[reader.index + 1][1] == "{":
                count = int(reader.take())
                inner = expression(reader, module)
                bits.extend(inner * count)
            else:
                bits.extend(expression(reader, module))
            separator = reader.take()
            if separator == "}":
                return bits
            if separator != ",":
                raise NetlistError(f"{reader.source}: bad concatenation in {module.name}")
    if kind == "number":
        return constant_bits(reader.take())
    if kind != "name":
        raise NetlistError(f"{reader.source}: bad expression {value!r} in {module.name}")
    name = reader.take()
    if reader.peek()[1] == "[":
        reader.take()
        first = int(reader.take())
        if reader.peek()[1] == ":":
            reader.take()
            second = int(reader.take())
            reader.take("]")
            step = -1 if first >= second else 1
            return [f"{name}[{index}]" for index in range(first, second + step, step)]
        reader.take("]")
        return [f"{name}[{first}]"]
    return module.bits(name)


def parse_module(reader):
    module = Module(reader.take())
    if reader.peek()[1] == "#":
        raise NetlistError(f"{reader.source}: parameters on module {module.name}")
    if reader.peek()[1] == "(":
        reader.take()
        while reader.peek()[1] != ")":
            value = reader.take()
            if value in DIRECTIONS:
                raise NetlistError(f"{reader.source}: ANSI port list in {module.name}")
            if value != ",":
                module.port_order.append(value)
        reader.take(")")
    reader.take(";")
    while True:
        kind, value = reader.peek()
        if value is None:
            raise NetlistError(f"{reader.source}: {module.name} has no endmodule")
        if value == "endmodule":
            reader.take()
            return module
        if value in DECLARATIONS:
            reader.take()
            bit_range = None
            if reader.peek()[1] == "[":
                bit_range = reader.range()
            while True:
                name = reader.take()
                if bit_range is not None:
                    module.ranges[name] = bit_range
                if value in DIRECTIONS:
                    module.directions[name] = value
                separator = reader.take()
                if separator == ";":
                    break
                if separator == "=":
                    raise NetlistError(f"{reader.source}: net assignment in a declaration in {module.name}")
            continue
        if value == "assign":
            reader.take()
            while True:
                left = expression(reader, module)
                reader.take("=")
                right = expression(reader, module)
                if len(left) != len(right):
                    right = right[-len(left):] if len(right) > len(left) else ["1'b0"] * (len(left) - len(right)) + right
                module.assigns.extend(zip(left, right))
                if reader.take() == ";":
                    break
            continue
        if kind != "name":
            raise NetlistError(f"{reader.source}: unexpected {value!r} in {module.name}")
        master = reader.take()
        if reader.peek()[1] == "#":
            reader.take()
            reader.take("(")
            depth = 1
            while depth:
                token = reader.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = reader.take()
        reader.take("(")
        connections = {}
        while reader.peek()[1] != ")":
            if reader.peek()[1] == ",":
                reader.take()
                continue
            reader.take(".")
            pin = reader.take()
            reader.take("(")
            if reader.peek()[1] == ")":
                connections[pin] = []
            else:
                connections[pin] = expression(reader, module)
            reader.take(")")
        reader.take(")")
        reader.take(";")
        module.instances.append(Instance(master, name, connections))


def read_netlist(path, modules=None):
    if modules is None:
        modules = {}
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    reader = Reader(tokens(text), path)
    while reader.peek()[1] is not None:
        value = reader.take()
        if value == "module":
            module = parse_module(reader)
            modules[module.name] = module
        elif value.startswith("`") or value in ("timescale",):
            continue
        else:
            raise NetlistError(f"{path}: unexpected {value!r} outside a module")
    return modules


def cell_base(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "_ASAP7_75t_R", master)


def cell_threshold(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    return match.group(1) if match else None


def is_physical(master):
    return master.startswith(PHYSICAL_PREFIXES)


def cell_pins(folder=CELL_MODEL_FOLDER):
    pins = {}
    if not os.path.isdir(folder):
        raise NetlistError(f"no cell models in {folder}")
    for file_name in sorted(os.listdir(folder)):
        if not file_name.endswith(".v"):
            continue
        with open(os.path.join(folder, file_name)) as handle:
            text = COMMENT.sub(" ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.DOTALL):
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", match.group(3)):
                for name in declaration.group(2).split(","):
                    name = name.strip()
                    if name:
                        directions[name] = declaration.group(1)
            pins.setdefault(match.group(1), directions)
    if not pins:
        raise NetlistError(f"no cell models read from {folder}")
    return pins


def def_components(path):
    components = []
    try:
        with open(path) as handle:
            inside = False
            pending = ""
            for line in handle:
                stripped = line.strip()
                if stripped.startswith("COMPONENTS"):
                    inside = True
                    continue
                if stripped.startswith("END COMPONENTS"):
                    return components
                if not inside:
                    continue
                pending += " " + stripped
                if not stripped.endswith(";"):
                    continue
                fields = pending.split()
                pending = ""
                if len(fields) < 3 or fields[0] != "-":
                    raise NetlistError(f"{path}: unreadable component {' '.join(fields)[:60]!r}")
                name = fields[1].replace("\\", "")
                placed = "PLACED" in fields or "FIXED" in fields
                components.append((name, fields[2], placed))
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    raise NetlistError(f"{path}: no COMPONENTS section")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.DOTALL | re.MULTILINE):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def read_def_design(path):
    module = None
    section = None
    pending = ""
    instances = {}
    try:
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if module is None:
                    match = re.match(r"DESIGN\s+(\S+)\s*;", stripped)
                    if match:
                        module = Module(match.group(1))
                    continue
                match = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
                    continue
                if re.match(r"END\s+(COMPONENTS|PINS|NETS|SPECIALNETS)\b", stripped):
                    section = None
                    continue
                if section not in ("COMPONENTS", "PINS", "NETS"):
                    continue
                pending += " " + stripped
                if not stripped.endswith(";"):
                    continue
                statement = pending.strip()
                pending = ""
                if not statement.startswith("- "):
                    raise NetlistError(f"{path}: unreadable {section} entry {statement[:60]!r}")
                fields = statement.split()
                if section == "COMPONENTS":
                    instance = Instance(fields[2], fields[1], {})
                    instances[fields[1]] = instance
                    module.instances.append(instance)
                elif section == "PINS":
                    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
                    net = re.search(r"\+\s*NET\s+(\S+)", statement)
                    if re.search(r"\+\s*SPECIAL\b", statement):
                        continue
                    name = fields[1]
                    module.port_order.append(name)
                    module.directions[name] = direction.group(1).lower() if direction else "input"
                    if net:
                        module.assigns.append((name, net.group(1)))
                else:
                    net = fields[1]
                    for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
                        if owner == "PIN":
                            module.assigns.append((pin, net))
                        elif owner in instances:
                            instances[owner].connections[pin] = [net]
                        else:
                            raise NetlistError(f"{path}: net {net} names unknown instance {owner}")
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    if module is None or not module.instances:
        raise NetlistError(f"{path}: no design with components")
    return module


def read_design(path, modules=None):
    if modules is None:
        modules = {}
    if path.endswith(".def"):
        module = read_def_design(path)
        modules[module.name] = module
        return modules
    return read_netlist(path, modules)
