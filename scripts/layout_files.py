import gzip
from dataclasses import dataclass, field


class LayoutError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


# LEF

@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)   # pin name to a list of (layer, x1, y1, x2, y2)

    @property
    def area(self):
        return self.width * self.height


def read_lef(paths):
    macros = {}
    for path in paths:
        with open_text(path) as lef:
            lines = lef.read().splitlines()
        macro = None
        pin = None
        layer = None
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                macro = Macro(words[1])
                macros[macro.name] = macro
                pin = None
            elif macro is None:
                continue
            elif key == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "CLASS" and pin is None:
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif key == "PIN" and len(words) > 1:
                pin = words[1]
                macro.pins.setdefault(pin, [])
            elif key == "LAYER" and pin is not None:
                layer = words[1]
            elif key == "RECT" and pin is not None:
                numbers = [float(word) for word in words[1:] if word not in (";", "MASK")]
                x1, y1, x2, y2 = numbers[-4:]
                macro.pins[pin].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not macros:
        raise LayoutError(f"no MACRO in {', '.join(map(str, paths))}")
    return macros


# DEF

@dataclass
class Component:
    name: str
    master: str
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    placed: bool = False


@dataclass
class Net:
    name: str
    pins: list = field(default_factory=list)    # (component or PIN, pin name)
    layers: set = field(default_factory=set)
    vias: int = 0
    wire_length: float = 0.0                     # um, routed wires only
    routed: bool = False


@dataclass
class Design:
    name: str = ""
    units: float = 1000.0
    components: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)


def read_def(path, want_nets=True):
    with open_text(path) as text:
        lines = [line for line in text if not line.lstrip().startswith("#")]
    tokens = " ".join(lines).split()
    design = Design()
    section = None
    for statement in statements(tokens):
        # END lines carry no semicolon, so they open the statement after them
        while len(statement) >= 2 and statement[0] == "END" and statement[1] != "DESIGN":
            if statement[1] == section:
                section = None
            statement = statement[2:]
        if not statement:
            continue
        head = statement[0]
        if section is None:
            if head == "DESIGN":
                design.name = statement[1]
            elif head == "UNITS":
                design.units = float(statement[3])
            elif head in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS", "VIAS", "BLOCKAGES",
                          "NONDEFAULTRULES", "GROUPS", "REGIONS", "FILLS", "SCANCHAINS"):
                section = head
        elif head == "-":
            parse_entry(design, section, statement, want_nets)
    if not design.components:
        raise LayoutError(f"no COMPONENTS in {path}")
    return design


def parse_entry(design, section, statement, want_nets):
    if section == "COMPONENTS":
        component = Component(statement[1], statement[2])
        for index, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "COVER"):
                component.x = float(statement[index + 2]) / design.units
                component.y = float(statement[index + 3]) / design.units
                component.orient = statement[index + 5]
                component.placed = True
        design.components[component.name] = component
    elif section == "NETS" and want_nets:
        net = Net(statement[1])
        index = 2
        while index < len(statement) and statement[index] != "+":
            if statement[index] == "(":
                net.pins.append((statement[index + 1], statement[index + 2]))
                index += 4
            else:
                index += 1
        while index < len(statement):
            token = statement[index]
            if token == "+" and index + 1 < len(statement) and statement[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = parse_wires(design, net, statement, index + 2)
            else:
                index += 1
        design.nets[net.name] = net


def parse_wires(design, net, statement, index):
    net.routed = True
    layer = statement[index]
    net.layers.add(layer)
    index += 1
    last = None
    while index < len(statement):
        token = statement[index]
        if token == "+":
            return index
        if token == "NEW":
            layer = statement[index + 1]
            net.layers.add(layer)
            last = None
            index += 2
        elif token == "(":
            close = statement.index(")", index)
            x, y = statement[index + 1], statement[index + 2]
            x = last[0] if x == "*" else float(x) / design.units
            y = last[1] if y == "*" else float(y) / design.units
            if last is not None:
                net.wire_length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            index = statement.index(")", index) + 1
        elif token == "VIRTUAL":
            close = statement.index(")", index)
            x, y = statement[index + 2], statement[index + 3]
            x = last[0] if x == "*" else float(x) / design.units
            y = last[1] if y == "*" else float(y) / design.units
            last = (x, y)
            index = close + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        else:
            net.vias += 1
            index += 1
    return index


def pin_center(component, macro, pin):
    shapes = macro.pins.get(pin)
    if not shapes:
        raise LayoutError(f"{macro.name} has no pin {pin}")
    layer, x1, y1, x2, y2 = shapes[0]
    px = (x1 + x2) / 2
    py = (y1 + y2) / 2
    w, h = macro.width, macro.height
    orient = component.orient
    if orient == "N":
        return component.x + px, component.y + py
    if orient == "FN":
        return component.x + w - px, component.y + py
    if orient == "S":
        return component.x + w - px, component.y + h - py
    if orient == "FS":
        return component.x + px, component.y + h - py
    raise LayoutError(f"{component.name} is placed {orient}, which this reader does not turn")
