"""LEF and DEF readers for the layout checks."""

import re


class FormatError(Exception):
    pass


def lines_of(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            yield number, line


def strip_comment(line):
    if "#" not in line:
        return line
    if '"' not in line:
        return line.split("#", 1)[0]
    quoted = False
    for index, character in enumerate(line):
        if character == '"':
            quoted = not quoted
        elif character == "#" and not quoted:
            return line[:index]
    return line


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_macro(self):
        return self.kind.split()[0] == "BLOCK" if self.kind else False


class Library:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.sites = {}
        self.masters = {}

    def master(self, name):
        if name not in self.masters:
            raise FormatError(f"no LEF has the cell {name}")
        return self.masters[name]


# Top-level blocks that the checks read nothing from, each closed by END and its name
LEF_SKIPPED = {"VIARULE", "UNITS", "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE",
               "NOISETABLE", "CORRECTIONTABLE", "ARRAY", "BEGINEXT", "IRDROP", "MAXVIASTACK"}
LEF_CLOSED_BY_KEYWORD = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE",
                         "IRDROP"}


def read_lef(paths, library=None):
    library = library or Library()
    for path in paths:
        read_one_lef(path, library)
    return library


def read_one_lef(path, library):
    stack = []
    found = 0
    for number, line in lines_of(path):
        words = strip_comment(line).split()
        if not words:
            continue
        key = words[0].upper()
        where = f"{path}:{number}"
        if not stack:
            if key == "MACRO":
                master = Master(words[1])
                library.masters[master.name] = master
                stack.append(("MACRO", master.name, master))
                found += 1
            elif key == "LAYER":
                library.layers[words[1]] = ""
                stack.append(("LAYER", words[1], None))
                found += 1
            elif key == "VIA":
                library.vias[words[1]] = set()
                stack.append(("VIA", words[1], None))
            elif key == "SITE":
                stack.append(("SITE", words[1], None))
            elif key in LEF_SKIPPED:
                closer = key if key in LEF_CLOSED_BY_KEYWORD or len(words) < 2 else words[1]
                stack.append(("SKIP", closer, None))
            elif key == "END" and len(words) > 1 and words[1].upper() == "LIBRARY":
                break
            continue
        kind, name, item = stack[-1]
        if key == "END":
            closing = words[1] if len(words) > 1 else ""
            if kind in ("PORT", "OBS") or closing == name or (kind == "SKIP" and closing.upper() == name):
                stack.pop()
            elif kind in ("MACRO", "PIN", "LAYER", "VIA"):
                raise FormatError(f"{where}: END {closing} inside {kind} {name}")
            continue
        if kind == "LAYER" and key == "TYPE":
            library.layers[name] = words[1]
        elif kind == "VIA" and key == "LAYER":
            library.vias[name].add(words[1])
        elif kind == "SITE" and key == "SIZE":
            library.sites[name] = (float(words[1]), float(words[3]))
        elif kind == "MACRO":
            if key == "CLASS":
                item.kind = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                if len(words) < 4 or words[2].upper() != "BY":
                    raise FormatError(f"{where}: cannot read SIZE of {name}")
                item.width = float(words[1])
                item.height = float(words[3])
            elif key == "PIN":
                item.pins[words[1]] = ""
                stack.append(("PIN", words[1], item))
            elif key == "OBS":
                stack.append(("OBS", "", None))
        elif kind == "PIN":
            if key == "DIRECTION":
                item.pins[name] = words[1]
            elif key == "PORT":
                stack.append(("PORT", "", None))
    if stack:
        raise FormatError(f"{path}: ends inside {stack[-1][0]} {stack[-1][1]}")
    if not found:
        raise FormatError(f"{path}: no LAYER or MACRO")
    for master in library.masters.values():
        if master.width is None:
            raise FormatError(f"{path}: {master.name} has no SIZE")


# DEF

class Component:
    __slots__ = ("name", "master", "x", "y")

    def __init__(self, name, master, x, y):
        self.name = name
        self.master = master
        self.x = x
        self.y = y


class Design:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.units = None
        self.die = None
        self.rows = []
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.special_nets = {}
        self.nets = {}
        self.sections = set()

    def um(self, value):
        return value / self.units

    @property
    def core(self):
        if not self.rows:
            raise FormatError(f"{self.path}: no ROW")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))

    def require(self, *sections):
        missing = [section for section in sections if section not in self.sections]
        if missing:
            raise FormatError(f"{self.path}: no {', '.join(missing)} section")


class SpecialNet:
    def __init__(self, name):
        self.name = name
        self.use = ""
        self.wires = []
        self.via_uses = []


NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
SECTIONS = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES",
                    "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS", "BEGINEXT"}
ROTATED = {"E", "W", "FE", "FW"}


def read_def(path, sections, library):
    """Read the header and the sections named in sections (a subset of SECTIONS)."""
    design = Design(path, library)
    current = None
    declared = 0
    statement = []
    started = 0
    in_routing = False
    for number, line in lines_of(path):
        if current is None:
            words = strip_comment(line).split()
            if not words:
                continue
            key = words[0]
            if key in SECTIONS or key in SKIPPED_SECTIONS:
                current = key
                declared = int(words[1]) if len(words) > 2 and words[1].isdigit() else -1
                statement = []
                continue
            if key == "UNITS":
                design.units = int(words[3])
            elif key == "DIEAREA":
                points = [int(word) for word in words if NUMBER.match(word)]
                if len(points) != 4:
                    raise FormatError(f"{path}:{number}: DIEAREA is not a rectangle")
                design.die = tuple(points)
            elif key == "ROW":
                if design.units is None:
                    raise FormatError(f"{path}:{number}: ROW before UNITS")
                design.rows.append(row_box(words, library, design.units, path, number))
            elif key == "END" and len(words) > 1 and words[1] == "DESIGN":
                design.sections.add("END")
                break
            continue

        # inside a section
        if line.startswith("END ") or line.strip() == f"END {current}":
            if line.split()[1] != current:
                raise FormatError(f"{path}:{number}: {line.strip()} inside {current}")
            if statement:
                raise FormatError(f"{path}:{number}: {current} ends inside a statement")
            if current in sections:
                counted = count_of(design, current)
                if declared >= 0 and counted != declared:
                    raise FormatError(f"{path}: {current} declares {declared} items and holds {counted}")
                design.sections.add(current)
            current = None
            continue
        if current not in sections:
            continue
        if current == "NETS" and in_routing:
            if line.rstrip().endswith(";"):
                finish_net(design, statement, path, started)
                statement = []
                in_routing = False
            continue
        words = line.split()
        if not words:
            continue
        if not statement:
            started = number
            if words[0] != "-":
                raise FormatError(f"{path}:{number}: cannot read {line.strip()[:60]!r} in {current}")
        if current == "NETS" and "+" in words:
            statement.extend(words[:words.index("+")])
            if words[-1] == ";":
                finish_net(design, statement, path, started)
                statement = []
            else:
                in_routing = True
            continue
        statement.extend(words)
        if words[-1] == ";":
            finish(design, current, statement, path, started)
            statement = []
    if "END" not in design.sections:
        raise FormatError(f"{path}: no END DESIGN, the file is cut short")
    if design.units is None or design.die is None:
        raise FormatError(f"{path}: no UNITS or DIEAREA")
    return design


def count_of(design, section):
    return len({"COMPONENTS": design.components, "PINS": design.pins, "SPECIALNETS": design.special_nets,
                "NETS": design.nets, "VIAS": design.vias}[section])


def row_box(words, library, units, path, number):
    # ROW name site x y orient DO nx BY ny STEP sx sy ;
    try:
        site, x, y, orient = words[2], int(words[3]), int(words[4]), words[5]
        across, up = int(words[7]), int(words[9])
        step_x, step_y = int(words[11]), int(words[12])
    except (IndexError, ValueError):
        raise FormatError(f"{path}:{number}: cannot read the ROW")
    if library is None or site not in library.sites:
        raise FormatError(f"{path}:{number}: unknown site {site}")
    width, height = (round(size * units) for size in library.sites[site])
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + max(across - 1, 0) * step_x + width, y + max(up - 1, 0) * step_y + height)


def finish(design, section, words, path, number):
    name = words[1]
    if section == "NETS":
        finish_net(design, words, path, number)
    elif section == "COMPONENTS":
        design.components[name] = read_component(words, path, number)
    elif section == "PINS":
        design.pins[name] = read_pin(words, path, number)
    elif section == "SPECIALNETS":
        design.special_nets[name] = read_special_net(design, words, path, number)
    elif section == "VIAS":
        layers = set()
        if "LAYERS" in words:
            at = words.index("LAYERS")
            layers.update(words[at + 1:at + 4])
        for index, word in enumerate(words):
            if word in ("RECT", "POLYGON") and index + 1 < len(words):
                layers.add(words[index + 1])
        if not layers:
            raise FormatError(f"{path}:{number}: via {name} has no layers")
        design.vias[name] = layers


def read_component(words, path, number):
    # - name master [+ PLACED|FIXED|COVER ( x y ) orient | + UNPLACED] ... ;
    if len(words) < 3:
        raise FormatError(f"{path}:{number}: cannot read the component")
    x = y = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise FormatError(f"{path}:{number}: cannot read the place of {words[1]}")
            x, y = int(words[index + 2]), int(words[index + 3])
    return Component(words[1], words[2], x, y)


def read_pin(words, path, number):
    pin = {"net": "", "use": "SIGNAL", "direction": "", "layers": set()}
    for index, word in enumerate(words[:-1]):
        following = words[index + 1]
        if word == "NET" and words[index - 1] == "+":
            pin["net"] = following
        elif word == "USE":
            pin["use"] = following
        elif word == "DIRECTION":
            pin["direction"] = following
        elif word in ("LAYER", "POLYGON") and words[index - 1] == "+":
            pin["layers"].add(following)
    return pin


SPECIAL_KEYS = {"ROUTED", "FIXED", "COVER", "SHIELD", "NEW"}


def read_special_net(design, words, path, number):
    net = SpecialNet(words[1])
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] == "(":
            index = words.index(")", index) + 1
        elif words[index] == ";":
            break
        else:
            raise FormatError(f"{path}:{number}: cannot read {words[index]!r} in {net.name}")
    while index < len(words) and words[index] != ";":
        word = words[index]
        if word == "+":
            index += 1
            continue
        if word == "USE":
            net.use = words[index + 1]
            index += 2
        elif word in SPECIAL_KEYS:
            start = index + 2 if word == "SHIELD" else index + 1
            index = read_special_wire(design, net, words, start, path, number)
        elif word in ("RECT", "POLYGON"):
            layer = words[index + 1]
            net.wires.append((layer, word))
            index = words.index("+" if "+" in words[index + 2:] else ";", index + 2)
        elif word in ("VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "SOURCE", "FIXEDBUMP",
                      "PROPERTY"):
            index += 2
        else:
            raise FormatError(f"{path}:{number}: cannot read {word!r} in {net.name}")
    return net


def read_special_wire(design, net, words, index, path, number):
    # layer width [+ SHAPE s] [+ STYLE n] [+ MASK n] point point|via ...
    layer = words[index]
    if layer not in design.library.layers:
        raise FormatError(f"{path}:{number}: unknown layer {layer!r} in {net.name}")
    index += 2
    points = 0
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif word == "(":
            end = words.index(")", index)
            points += 1
            index = end + 1
        elif word == "DO":
            index += 7
        elif word in (";", "+") or word == "NEW":
            break
        elif word in design.vias or word in design.library.vias:
            net.via_uses.append(word)
            index += 1
        else:
            raise FormatError(f"{path}:{number}: cannot read {word!r} in a wire of {net.name}")
    if points >= 2:
        net.wires.append((layer, "wire"))
    return index


def finish_net(design, words, path, number):
    # - name ( inst pin ) ( PIN name ) ... [+ ...] ;
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] != ";":
        if words[index] != "(":
            raise FormatError(f"{path}:{number}: cannot read {words[index]!r} in net {name}")
        end = words.index(")", index)
        if end - index < 3:
            raise FormatError(f"{path}:{number}: cannot read a connection of net {name}")
        connections.append((words[index + 1], words[index + 2]))
        index = end + 1
    design.nets[name] = connections


def via_layers(design, name):
    if name in design.vias:
        return design.vias[name]
    return design.library.vias[name]
