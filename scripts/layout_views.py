import hashlib
import re

# DEF orientation as (x, y) of a point relative to the pin's location
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class LayoutError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []

    def centre(self):
        box = bounding_box(rectangle for _, rectangle in self.shapes)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def bounding_box(rectangles):
    rectangles = list(rectangles)
    if not rectangles:
        raise LayoutError("no shape to bound")
    return (min(r[0] for r in rectangles), min(r[1] for r in rectangles),
            max(r[2] for r in rectangles), max(r[3] for r in rectangles))


def file_id(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def plain(name):
    return name.replace("\\", "")


def def_statements(handle, first_line):
    text = ""
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END PINS"):
            if text.strip():
                raise LayoutError(f"unterminated pin statement before END PINS: {text.strip()[:80]}")
            return
        text += " " + stripped
        if stripped.endswith(";"):
            yield text.strip()
            text = ""
    raise LayoutError(f"PINS from line {first_line} has no END PINS")


# Pins, die and units of a DEF; shapes are absolute, in microns.
class Def:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.pins = {}
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    self.design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise LayoutError(f"{path}:{number}: DIEAREA is not a rectangle: {line.strip()}")
                    self.die_dbu = tuple(numbers)
                elif words[0] == "PINS":
                    self.read_pins(def_statements(handle, number), int(words[1]))
                    break
        if self.units is None or not hasattr(self, "die_dbu"):
            raise LayoutError(f"{path}: no UNITS or DIEAREA before PINS")
        if not self.pins:
            raise LayoutError(f"{path}: no PINS section")
        self.die = tuple(value / self.units for value in self.die_dbu)
        self.id = file_id(path)

    def read_pins(self, statements, count):
        for statement in statements:
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if words[0] != "-":
                raise LayoutError(f"{self.path}: pin statement starts with {words[0]!r}")
            pin = Pin(plain(words[1]))
            port_shapes = []
            ports = []
            index = 2
            while index < len(words):
                word = words[index]
                if word == "DIRECTION":
                    pin.direction = words[index + 1]
                    index += 2
                elif word == "USE":
                    pin.use = words[index + 1]
                    index += 2
                elif word == "PORT":
                    if port_shapes:
                        raise LayoutError(f"{self.path}: pin {pin.name} has a port without a location")
                    index += 1
                elif word == "LAYER":
                    layer = words[index + 1]
                    index += 2
                    while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        index += 2
                    numbers = [int(words[index + offset]) for offset in (1, 2, 5, 6)]
                    port_shapes.append((layer, numbers))
                    index += 8
                elif word == "POLYGON":
                    raise LayoutError(f"{self.path}: pin {pin.name} has a polygon, which this reader does not take")
                elif word in ("FIXED", "PLACED", "COVER"):
                    x, y = int(words[index + 2]), int(words[index + 3])
                    orientation = words[index + 5]
                    if orientation not in ORIENTATIONS:
                        raise LayoutError(f"{self.path}: pin {pin.name} has orientation {orientation}")
                    turn = ORIENTATIONS[orientation]
                    for layer, (x1, y1, x2, y2) in port_shapes:
                        corners = [turn(x1, y1), turn(x2, y2)]
                        xs = sorted(point[0] + x for point in corners)
                        ys = sorted(point[1] + y for point in corners)
                        ports.append((layer, (xs[0] / self.units, ys[0] / self.units,
                                              xs[1] / self.units, ys[1] / self.units)))
                    port_shapes = []
                    index += 6
                else:
                    index += 1
            if port_shapes:
                raise LayoutError(f"{self.path}: pin {pin.name} has shapes without a location")
            if not ports:
                raise LayoutError(f"{self.path}: pin {pin.name} has no placed shape")
            pin.shapes = ports
            self.pins[pin.name] = pin
        if len(self.pins) != count:
            raise LayoutError(f"{self.path}: PINS says {count}, {len(self.pins)} read")

    def edge(self, pin):
        x1, y1, x2, y2 = bounding_box(rectangle for _, rectangle in pin.shapes)
        left, bottom, right, top = self.die
        touching = []
        if abs(x1 - left) < 1e-6:
            touching.append("west")
        if abs(x2 - right) < 1e-6:
            touching.append("east")
        if abs(y1 - bottom) < 1e-6:
            touching.append("south")
        if abs(y2 - top) < 1e-6:
            touching.append("north")
        return touching


# One macro of a LEF: size, pins and obstructions, in microns.
class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = []


def lef_words(path):
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                yield word


def read_lef(path):
    words = list(lef_words(path))
    macros = {}
    index = 0

    def statement(start):
        end = words.index(";", start)
        return words[start:end], end + 1

    def shapes(start, stop_words, target):
        layer = None
        index = start
        while words[index] not in stop_words:
            word = words[index]
            if word == "LAYER":
                body, index = statement(index + 1)
                layer = body[0]
            elif word == "RECT":
                body, index = statement(index + 1)
                if body[0] == "MASK":
                    body = body[2:]
                if layer is None or len(body) != 4:
                    raise LayoutError(f"{path}: unreadable RECT {' '.join(body)}")
                x1, y1, x2, y2 = (float(value) for value in body)
                target.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif word in ("POLYGON", "PATH"):
                raise LayoutError(f"{path}: {word} shapes are not taken by this reader")
            else:
                _, index = statement(index)
        return index

    while index < len(words):
        if words[index] != "MACRO":
            index += 1
            continue
        macro = Macro(words[index + 1])
        index += 2
        while not (words[index] == "END" and words[index + 1] == macro.name):
            word = words[index]
            if word == "SIZE":
                body, index = statement(index + 1)
                macro.size = (float(body[0]), float(body[2]))
            elif word == "ORIGIN":
                body, index = statement(index + 1)
                macro.origin = (float(body[0]), float(body[1]))
            elif word == "PIN":
                pin = Pin(plain(words[index + 1]))
                index += 2
                while not (words[index] == "END" and plain(words[index + 1]) == pin.name):
                    if words[index] == "DIRECTION":
                        body, index = statement(index + 1)
                        pin.direction = body[0]
                    elif words[index] == "USE":
                        body, index = statement(index + 1)
                        pin.use = body[0]
                    elif words[index] == "PORT":
                        index = shapes(index + 1, ("END",), pin.shapes) + 1
                    else:
                        _, index = statement(index)
                index += 2
                macro.pins[pin.name] = pin
            elif word == "OBS":
                index = shapes(index + 1, ("END",), macro.obstructions) + 1
            elif word in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                _, index = statement(index + 1)
            else:
                _, index = statement(index)
        index += 2
        macros[macro.name] = macro
    if not macros:
        raise LayoutError(f"{path} holds no MACRO")
    return macros


# Whether rectangles cover a box, by cutting the box at every rectangle edge.
def uncovered(box, rectangles, resolution=1e-4):
    left, bottom, right, top = box
    inside = [r for r in rectangles if r[2] > left and r[0] < right and r[3] > bottom and r[1] < top]
    xs = sorted({left, right} | {min(max(r[0], left), right) for r in inside} |
                {min(max(r[2], left), right) for r in inside})
    ys = sorted({bottom, top} | {min(max(r[1], bottom), top) for r in inside} |
                {min(max(r[3], bottom), top) for r in inside})
    holes = []
    for x1, x2 in zip(xs, xs[1:]):
        if x2 - x1 < resolution:
            continue
        for y1, y2 in zip(ys, ys[1:]):
            if y2 - y1 < resolution:
                continue
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in inside):
                holes.append((x1, y1, x2, y2))
    return holes
