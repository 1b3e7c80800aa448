#!/usr/bin/env python3
"""Hand-off views against the final layout, the port budgets and the restricted cell list."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import pin_list

# Pin edges of the floorplan (Badgerhole-ACQ specification, Floorplan), first match binds
PIN_EDGES = [
    ("smp_*", "west"),
    ("pk_*", "north"),
    ("ring_out*", "north"),
    ("ring_in*", "south"),
    ("ring_clk", "south"),
    ("ring_rst_n", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
]
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopMetal2", "TopVia2"]
SUPPLY_LAYER = "TopMetal1"

# Antenna areas are written with six decimals, the layout's geometry in nanometres
AREA_TOLERANCE = 1e-5
# The timing model against the timer at the same corner, on the same path. The model's tables are
# read between their load points, which leaves a few picoseconds.
TIMER_TOLERANCE = 0.01
# The fast view's clock-to-output must be clearly below the slow view's
FAST_RATIO_MAX = 0.8
ITEMS = ("lef", "pins", "lib", "sdc", "cells")


class ViewError(Exception):
    pass


def result(name, passed, figure, limit):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} {limit}")
    return passed


def unread(names, error, limit=0):
    print(f"views: ERROR: {error}")
    for name in names:
        result(name, False, "unread", limit)
    return False


def microns(value):
    return round(float(value), 3)


# LEF abstract

def read_abstract(path):
    """The first MACRO: size, pins with their shapes and antenna lines, and obstructions."""
    block = {"name": None, "size": None, "pins": {}, "obs": []}
    pin = None
    layer = None
    where = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if block["name"] is None:
                if key == "MACRO":
                    block["name"] = words[1]
                continue
            if where is None:
                if key == "SIZE":
                    block["size"] = (microns(words[1]), microns(words[3]))
                elif key == "ORIGIN" and (float(words[1]) or float(words[2])):
                    raise ViewError(f"{path}:{number}: the origin is not 0 0")
                elif key == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "antenna": {}, "shapes": []}
                    block["pins"][words[1]] = pin
                    where = ("PIN", words[1])
                elif key == "OBS":
                    where = ("OBS", "")
                elif key == "END" and len(words) > 1 and words[1] == block["name"]:
                    break
                continue
            kind, name = where
            if key == "END":
                if kind == "PORT":
                    where = ("PIN", name)
                elif kind == "OBS" or (kind == "PIN" and len(words) > 1 and words[1] == name):
                    where = None
                layer = None
                continue
            if kind == "PIN":
                if key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key.startswith("ANTENNA") and key != "ANTENNAMODEL":
                    at = words.index("LAYER") + 1 if "LAYER" in words else None
                    pin["antenna"].setdefault(key, []).append((float(words[1]), words[at] if at else None))
                elif key == "PORT":
                    where = ("PORT", name)
                continue
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                numbers = [word for word in words[1:] if word != ";"]
                if numbers[0] == "MASK":
                    numbers = numbers[2:]
                box = tuple(microns(value) for value in numbers[:4])
                shapes = pin["shapes"] if kind == "PORT" else block["obs"]
                shapes.append((layer, box))
            elif key in ("POLYGON", "VIA", "PATH"):
                raise ViewError(f"{path}:{number}: cannot read {key}")
    if block["name"] is None or block["size"] is None:
        raise ViewError(f"{path}: no MACRO with a SIZE")
    if where is not None:
        raise ViewError(f"{path}: ends inside {where[0]} {where[1]}")
    return block


def read_cell_antennas(paths):
    """{(cell, pin): (direction, gate area, diffusion area)} from the kit's LEFs."""
    found = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                key = words[0].upper()
                if key == "MACRO":
                    macro = words[1]
                elif macro and key == "PIN" and pin is None:
                    pin = words[1]
                    found[(macro, pin)] = ["", 0.0, 0.0]
                elif pin is not None:
                    if key == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif key == "DIRECTION":
                        found[(macro, pin)][0] = words[1]
                    elif key == "ANTENNAGATEAREA":
                        found[(macro, pin)][1] = max(found[(macro, pin)][1], float(words[1]))
                    elif key == "ANTENNADIFFAREA":
                        found[(macro, pin)][2] = max(found[(macro, pin)][2], float(words[1]))
    if not found:
        raise ViewError("no cell pins in the LEFs")
    return found


# DEF

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def read_def(path):
    """Die, pins with their shapes, supply straps, masters of the components, and the port nets."""
    design = {"units": None, "die": None, "pins": {}, "straps": {}, "masters": {}, "nets": {}}
    section = None
    pin = None
    port_shapes = []
    special = None
    current = None
    wanted = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if section is None:
                if not words:
                    continue
                if words[0] in ("PINS", "SPECIALNETS", "COMPONENTS", "NETS"):
                    section = words[0]
                    wanted = {pin["net"] for pin in design["pins"].values() if pin["use"] == "SIGNAL"}
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    section = "END"
                    break
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if not words:
                continue
            if section == "PINS":
                if words[0] == "-":
                    pin = {"net": "", "use": "SIGNAL", "direction": "", "shapes": []}
                    design["pins"][words[1]] = pin
                    port_shapes = []
                for index, word in enumerate(words[:-1]):
                    if word == "NET":
                        pin["net"] = words[index + 1]
                    elif word in ("USE", "DIRECTION"):
                        pin[word.lower()] = words[index + 1]
                    elif word == "LAYER":
                        corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                        port_shapes.append((words[index + 1], [int(value) for point in corners for value in point]))
                    elif word in ("PLACED", "FIXED", "COVER"):
                        x, y = int(words[index + 2]), int(words[index + 3])
                        turn = ORIENT[words[index + 5]]
                        for layer, (x0, y0, x1, y1) in port_shapes:
                            (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                            pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by),
                                                          x + max(ax, bx), y + max(ay, by))))
                        port_shapes = []
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    special = words[1]
                    design["straps"][special] = set()
                for layer, width, points in special_wires(line):
                    if layer == SUPPLY_LAYER and width > 0 and len(points) == 2:
                        design["straps"][special].add(strap_box(points, width))
            elif section == "COMPONENTS" and words[0] == "-":
                design["masters"][words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1] if words[1] in wanted else None
                    if current:
                        design["nets"][current] = []
                if current is None:
                    continue
                if words[0] in ("+", "NEW"):
                    current = None
                    continue
                design["nets"][current].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+", 1)[0]))
                if words[-1] == ";":
                    current = None
    if section != "END":
        raise ViewError(f"{path}: no END DESIGN, the file is cut short")
    if design["units"] is None or design["die"] is None or not design["pins"]:
        raise ViewError(f"{path}: no UNITS, DIEAREA or PINS")
    return design


def special_wires(line):
    """(layer, width, points) of the wire paths that a SPECIALNETS line starts."""
    found = []
    parts = re.split(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW)\s+", line)
    for part in parts[1:]:
        words = part.split()
        if len(words) < 2 or not words[1].isdigit():
            continue
        points = []
        last = [None, None]
        for x, y, extension in POINT.findall(part):
            last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
            points.append((last[0], last[1], int(extension) if extension else 0))
        found.append((words[0], int(words[1]), points))
    return found


def strap_box(points, width):
    if len(points) != 2:
        raise ViewError(f"a strap with {len(points)} points")
    (x0, y0, e0), (x1, y1, e1) = sorted(points)
    half = width // 2
    if x0 == x1:
        return (x0 - half, y0 - e0, x0 + half, y1 + e1)
    return (x0 - e0, y0 - half, x1 + e1, y0 + half)


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if token.strip() and not token.startswith(("/*", "\\"))]
    if not tokens:
        raise ViewError(f"{path}: empty")
    library, end = parse_statement(tokens, 0, path)
    if library.kind != "library":
        raise ViewError(f"{path}: no library group")
    return library


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_statement(tokens, index, path):
    name = tokens[index]
    if tokens[index + 1] == ":":
        end = tokens.index(";", index + 2)
        return (name, " ".join(unquote(token) for token in tokens[index + 2:end])), end + 1
    if tokens[index + 1] != "(":
        raise ViewError(f"{path}: cannot read the statement {name}")
    end = tokens.index(")", index + 2)
    args = [unquote(token) for token in tokens[index + 2:end] if token != ","]
    index = end + 1
    if index < len(tokens) and tokens[index] == "{":
        group = Group(name, args)
        index += 1
        while tokens[index] != "}":
            item, index = parse_statement(tokens, index, path)
            if isinstance(item, Group):
                group.groups.append(item)
            elif item[0] == "complex":
                group.complex[item[1]] = item[2]
            else:
                group.attributes[item[0]] = item[1]
        return group, index + 1
    if index < len(tokens) and tokens[index] == ";":
        index += 1
    return ("complex", name, args), index


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table_value(table, templates, point):
    """The table at the point {variable: value}, by linear interpolation and extrapolation."""
    rows = [numbers(row) for row in table.complex["values"]]
    if table.args[0] == "scalar":
        return rows[0][0]
    template = templates[table.args[0]]
    axes = []
    for axis in (1, 2):
        variable = template.attributes.get(f"variable_{axis}")
        if variable is None:
            break
        index = table.complex.get(f"index_{axis}") or template.complex[f"index_{axis}"]
        axes.append((numbers(index[0]), point[variable]))
    if len(axes) == 1:
        return interpolate(axes[0][0], rows[0] if len(rows) == 1 else [row[0] for row in rows], axes[0][1])
    (first, at_first), (second, at_second) = axes
    column = [interpolate(second, row, at_second) for row in rows]
    return interpolate(first, column, at_first)


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    upper = next((position for position, value in enumerate(index) if value >= at), len(index) - 1)
    upper = min(max(upper, 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (at - x0) / (x1 - x0)


class TimingView:
    """Pins of the block's cell, with clock-to-output, setup and clock tree delays."""

    def __init__(self, path, load):
        library = read_liberty(path)
        self.path = path
        self.templates = {group.args[0]: group for group in library.find("lu_table_template")}
        cells = library.find("cell")
        if len(cells) != 1:
            raise ViewError(f"{path}: {len(cells)} cells, expected one")
        self.pins = {}
        for pin in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
            self.pins[pin.args[0]] = pin
        if not self.pins:
            raise ViewError(f"{path}: no pins")
        self.load = load

    def direction(self, name):
        return self.pins[name].attributes.get("direction")

    def arcs(self, name, types):
        return [timing for timing in self.pins[name].find("timing")
                if timing.attributes.get("timing_type") in types]

    def clock_to_output(self, name):
        """{clock: latest clock-to-output} at zero clock transition and the closure load. The arcs
        with an sdf_cond hold the early times."""
        pin = self.pins[name]
        load = float(pin.attributes.get("capacitance", 0.0)) + self.load
        point = {"input_net_transition": 0.0, "related_pin_transition": 0.0,
                 "total_output_net_capacitance": load}
        found = {}
        for timing in self.arcs(name, ("rising_edge", "falling_edge")):
            if "sdf_cond" in timing.attributes:
                continue
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    clock = timing.attributes["related_pin"]
                    found[clock] = max(found.get(clock, 0.0), table_value(table, self.templates, point))
        return found

    def setup(self, name):
        """{clock: setup} at zero transition on the clock and the data pin."""
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
        found = {}
        for timing in self.arcs(name, ("setup_rising", "setup_falling")):
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint"):
                    clock = timing.attributes["related_pin"]
                    found[clock] = max(found.get(clock, -1e9), table_value(table, self.templates, point))
        return found

    def tree_path(self, clock, kind):
        point = {"input_net_transition": 0.0}
        values = [table_value(table, self.templates, point)
                  for timing in self.arcs(clock, (kind,)) for table in timing.groups
                  if table.kind in ("cell_rise", "cell_fall")]
        return max(values) if values else None


def read_port_report(path):
    """Mean register clock arrival per clock, and the latest arrival at each output port."""
    report = {"corner": None, "clocks": {}, "outputs": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "corner" and len(words) == 2:
                report["corner"] = words[1]
            elif words[0] == "clock" and len(words) == 3:
                report["clocks"][words[1]] = float(words[2])
            elif words[0] == "output" and len(words) == 4:
                report["outputs"][words[1]] = (words[2], float(words[3]))
            else:
                raise ViewError(f"{path}:{number}: cannot read {line.strip()!r}")
    if not report["corner"] or not report["clocks"] or not report["outputs"]:
        raise ViewError(f"{path}: no corner, clocks or outputs")
    return report


def late_derate(sdc_path):
    with open(sdc_path) as handle:
        values = [float(value) for value in re.findall(r"^set_timing_derate\b.*-late\s+([0-9.]+)", handle.read(), re.M)]
    if not values:
        raise ViewError(f"{sdc_path}: no late derate")
    return max(values)


# Limits

def matches(names, port):
    names = [names] if isinstance(names, str) else names
    return any(fnmatch.fnmatchcase(port, name) for name in names)


class Budgets:
    """Clock and port limits of one mode. The files add up in the order given, as the sign-off's
    configuration includes the locked limits ahead of its own entries."""

    def __init__(self, paths, mode):
        clocks = []
        ports = []
        for path in paths:
            with open(path, "rb") as handle:
                timing = tomllib.load(handle).get("timing", {})
            clocks += timing.get("clock", [])
            ports += timing.get("port", [])
        self.mode = mode
        self.clocks = [entry for entry in clocks if mode in entry.get("modes", [mode])]
        self.ports = [entry for entry in ports if mode in entry.get("modes", [mode])]
        if not self.clocks or not self.ports:
            raise ViewError(f"{', '.join(paths)}: no clocks or ports for mode {mode}")
        load = next((entry["load_ff"] for entry in self.ports if "load_ff" in entry), None)
        if load is None:
            raise ViewError(f"{', '.join(paths)}: no load_ff")
        self.load = load / 1000.0

    def clock(self, name):
        """(period, setup uncertainty) of the first entry that names the clock."""
        for entry in self.clocks:
            if matches(entry["name"], name):
                return entry["period_ns"], entry["uncertainty_ns"][1]
        raise ViewError(f"no clock limit for {name} in {self.mode}")

    def budget(self, port, side, clock):
        """The largest outside delay that the first matching entry allows, or None."""
        for entry in self.ports:
            if not matches(entry["name"], port):
                continue
            if f"{side}_ns" in entry:
                return entry[f"{side}_ns"][1]
            if f"{side}_pct" in entry:
                return entry[f"{side}_pct"][1] / 100.0 * self.clock(clock)[0]
        return None


# Items

def check_lef(options):
    names = ["views_lef_pins", "views_lef_edges", "views_lef_obstructions", "views_lef_topmetal2",
             "views_lef_supply", "views_lef_antenna"]
    try:
        block = read_abstract(options.lef_view)
        design = read_def(options.def_path)
        cells = read_cell_antennas(options.lef)
    except (ViewError, OSError, ValueError, IndexError, KeyError) as error:
        return unread(names, error)
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width, height = block["size"]
    print(f"views: {options.lef_view}, {block['name']} {width} x {height} um, {len(block['pins'])} pins")
    passed = True

    def um(box):
        return tuple(round(value / units, 3) for value in box)

    # pins against the DEF
    faults = []
    if (width, height) != (round((x1 - x0) / units, 3), round((y1 - y0) / units, 3)) or (x0, y0) != (0, 0):
        faults.append(f"size {width} x {height} against the DEF's die {um(design['die'])}")
    lef_signals = {name: pin for name, pin in block["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(lef_signals) | set(def_signals)):
        if name not in lef_signals or name not in def_signals:
            faults.append(f"{name} only in the {'DEF' if name in def_signals else 'LEF'}")
            continue
        lef_shapes = sorted(lef_signals[name]["shapes"])
        def_shapes = sorted((layer, um(box)) for layer, box in def_signals[name]["shapes"])
        if lef_shapes != def_shapes:
            faults.append(f"{name} at {lef_shapes} in the LEF, {def_shapes} in the DEF")
        if lef_signals[name]["direction"] != def_signals[name]["direction"]:
            faults.append(f"{name} is {lef_signals[name]['direction']} in the LEF")
    for fault in faults[:10]:
        print(f"views: pin {fault}")
    passed &= result("views_lef_pins", not faults, len(faults), 0)

    # planned edges
    faults = []
    for name, pin in sorted(lef_signals.items()):
        edge = next((edge for pattern, edge in PIN_EDGES if fnmatch.fnmatchcase(name, pattern)), None)
        touched = set()
        for layer, (a, b, c, d) in pin["shapes"]:
            touched |= {side for side, on in (("west", a == 0), ("south", b == 0), ("east", c == width),
                                               ("north", d == height)) if on}
        if edge is None or touched != {edge}:
            faults.append(f"{name} on {'/'.join(sorted(touched)) or 'no edge'}, planned {edge or 'nowhere'}")
    for fault in faults[:10]:
        print(f"views: edge {fault}")
    passed &= result("views_lef_edges", not faults, len(faults), 0)

    # obstructions over the block's layers, inside the outline
    faults = []
    for layer in BLOCK_LAYERS:
        boxes = [box for shape_layer, box in block["obs"] if shape_layer == layer]
        outside = [box for box in boxes if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height]
        covered = union_area(boxes, (0, 0, width, height))
        if outside or abs(covered - width * height) > 1e-3 * width * height:
            faults.append(f"{layer} covers {covered / (width * height):.1%} of the outline, {len(outside)} shapes outside")
    for fault in faults:
        print(f"views: obstruction {fault}")
    passed &= result("views_lef_obstructions", not faults, len(faults), 0)

    # nothing on the chip's layers
    chip = [(name, layer) for name, pin in block["pins"].items() for layer, box in pin["shapes"] if layer in CHIP_LAYERS]
    chip += [("OBS", layer) for layer, box in block["obs"] if layer in CHIP_LAYERS]
    for name, layer in chip[:10]:
        print(f"views: {name} has a shape on {layer}")
    passed &= result("views_lef_topmetal2", not chip, len(chip), 0)

    # supply pins are the block's TopMetal1 straps
    faults = []
    supplies = {name: pin for name, pin in block["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(supplies) | set(design["straps"])):
        lef_boxes = {box for layer, box in supplies.get(name, {"shapes": []})["shapes"] if layer == SUPPLY_LAYER}
        others = [layer for layer, box in supplies.get(name, {"shapes": []})["shapes"] if layer != SUPPLY_LAYER]
        def_boxes = {um(box) for box in design["straps"].get(name, set())}
        if not def_boxes or lef_boxes != def_boxes or others:
            faults.append(f"{name}: {len(lef_boxes)} {SUPPLY_LAYER} shapes in the LEF, {len(def_boxes)} straps "
                          f"in the DEF, {len(lef_boxes ^ def_boxes)} differ, {len(others)} on other layers")
        print(f"views: supply {name}, {len(lef_boxes)} pin shapes and {len(def_boxes)} {SUPPLY_LAYER} straps")
    for fault in faults:
        print(f"views: supply {fault}")
    passed &= result("views_lef_supply", not faults and bool(supplies), len(faults), 0)

    # antenna figures from the cells that each port's net reaches
    faults = []
    for name, pin in sorted(lef_signals.items()):
        net = design["nets"].get(def_signals.get(name, {}).get("net"))
        if net is None:
            faults.append(f"{name}: no net in the DEF")
            continue
        gate = diff = 0.0
        for instance, cell_pin in net:
            if instance == "PIN":
                continue
            direction, gate_area, diff_area = cells.get((design["masters"].get(instance), cell_pin), ("", 0.0, 0.0))
            gate += gate_area if direction == "INPUT" else 0.0
            diff += diff_area
        key, expected = ("ANTENNAGATEAREA", gate) if pin["direction"] == "INPUT" else ("ANTENNADIFFAREA", diff)
        written = pin["antenna"].get(key, [])
        if expected <= 0.0 or len(written) != 1 or abs(written[0][0] - expected) > AREA_TOLERANCE:
            faults.append(f"{name}: {key} {[value for value, layer in written] or 'missing'}, "
                          f"{expected:.6f} um2 from the layout")
    for fault in faults[:10]:
        print(f"views: antenna {fault}")
    inputs = sum(1 for pin in lef_signals.values() if pin["direction"] == "INPUT")
    print(f"views: antenna figures on {inputs} inputs and {len(lef_signals) - inputs} outputs")
    passed &= result("views_lef_antenna", not faults, len(faults), 0)
    return passed


def check_pins(options):
    """Every pin, supplies included, where release 1.0.1 put it: no pin moved, resized, re-layered,
    missing or extra."""
    try:
        held = pin_list.read_list(options.pin_list)
        abstract = pin_list.read_lef(options.lef_view)
    except (pin_list.PinError, OSError, ValueError, IndexError, KeyError) as error:
        return unread(["views_lef_release_pins"], error)
    faults = pin_list.differences(held, abstract)
    for fault in faults[:10]:
        print(f"views: release pin {fault}")
    print(f"views: {len(held[2])} pins of {options.pin_list} against {options.lef_view}")
    return result("views_lef_release_pins", not faults, len(faults), 0)


def union_area(boxes, clip):
    xs = sorted({min(max(value, clip[0]), clip[2]) for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((max(box[1], clip[1]), min(box[3], clip[3])) for box in boxes
                       if box[0] <= left and box[2] >= right and box[3] > box[1])
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def check_lib(options):
    budget_names = ["views_budget_pk_ready", "views_budget_pk_valid", "views_budget_pk_data",
                    "views_budget_ring_in", "views_budget_ring_out", "views_budget_smp_valid",
                    "views_budget_smp_i", "views_budget_smp_q", "views_budget_scan_in", "views_budget_scan_out"]
    names = ["views_lib_pins"] + budget_names + ["views_lib_fast_corner", "views_lib_slow_timer",
                                                 "views_lib_fast_timer"]
    try:
        budgets = Budgets(options.limits, "func")
        slow = TimingView(options.lib_slow, budgets.load)
        fast = TimingView(options.lib_fast, budgets.load)
        reports = {"slow": read_port_report(options.ports_slow), "fast": read_port_report(options.ports_fast)}
        derate = late_derate(options.sdc["func"])
        block = read_abstract(options.lef_view)
    except (ViewError, OSError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        return unread(names, error)
    passed = True

    # pins of both views against the abstract's signal pins
    signals = {name: pin["direction"].lower() for name, pin in block["pins"].items()
               if pin["use"] not in ("POWER", "GROUND")}
    faults = []
    for view in (slow, fast):
        pins = {name: view.direction(name) for name in view.pins}
        faults += [f"{os.path.basename(view.path)}: {name}" for name in sorted(set(pins.items()) ^ set(signals.items()))]
    for fault in faults[:10]:
        print(f"views: pin differs from the abstract, {fault}")
    passed &= result("views_lib_pins", not faults, len(faults), 0)

    # interface timing against the port budgets, at the slow corner
    mean = reports["slow"]["clocks"]
    print("views: budget rule, slow corner. A budget counts from the mean clock arrival at the block's registers, "
          f"so an output needs clock-to-output x {derate:g} (late derate) - mean arrival + budget, and an input "
          "needs setup + mean arrival + budget, at most the period less the setup uncertainty. Read at zero "
          f"transition on the clock and data pins, with {budgets.load * 1000:g} fF on each output.")
    print("views: mean arrival " + ", ".join(f"{clock} {value:.3f} ns" for clock, value in sorted(mean.items())))
    groups = {}
    for name in sorted(slow.pins):
        group = name.split("[")[0]
        direction = slow.direction(name)
        timing = slow.clock_to_output(name) if direction == "output" else slow.setup(name)
        for clock, value in timing.items():
            budget = budgets.budget(name, "output" if direction == "output" else "input", clock)
            if budget is None:
                continue
            try:
                period, uncertainty = budgets.clock(clock)
                if direction == "output":
                    needed = derate * value - mean[clock] + budget
                else:
                    needed = value + mean[clock] + budget
            except (ViewError, KeyError) as error:
                print(f"views: ERROR: {name}: {error}")
                needed, period, uncertainty = float("inf"), 0.0, 0.0
            margin = period - uncertainty - needed
            worst = groups.get(group)
            if worst is None or margin < worst[0]:
                groups[group] = (margin, name, clock, value, budget, period - uncertainty)
    for name in budget_names:
        group = name[len("views_budget_"):]
        if group not in groups:
            passed &= result(name, False, "no-arc", ">=0")
            continue
        margin, port, clock, value, budget, available = groups[group]
        kind = "clock-to-output" if slow.direction(port) == "output" else "setup"
        print(f"views: {group} worst {port} on {clock}: {kind} {value:.3f} ns, budget {budget:.3f} ns, "
              f"{available:.3f} ns available, margin {margin:.3f} ns")
        passed &= result(name, margin >= 0.0, f"{margin:.3f}", ">=0")

    # the fast view carries the fast corner's clock-to-output
    ratios = []
    for name in sorted(slow.pins):
        if slow.direction(name) != "output" or name not in fast.pins:
            continue
        slow_times = slow.clock_to_output(name)
        fast_times = fast.clock_to_output(name)
        for clock, value in slow_times.items():
            if clock in fast_times and value > 0.0:
                ratios.append((fast_times[clock] / value, name, fast_times[clock], value))
    if ratios:
        ratio, name, fast_value, slow_value = max(ratios)
        print(f"views: fast over slow clock-to-output, worst {name}: {fast_value:.3f} / {slow_value:.3f} ns")
        passed &= result("views_lib_fast_corner", ratio <= FAST_RATIO_MAX, f"{ratio:.3f}", f"<={FAST_RATIO_MAX}")
    else:
        passed &= result("views_lib_fast_corner", False, "no-arc", f"<={FAST_RATIO_MAX}")

    # each view against the timer's arrival at the same corner
    for corner, view in (("slow", slow), ("fast", fast)):
        report = reports[corner]
        worst = None
        for port, (clock, arrival) in sorted(report["outputs"].items()):
            value = view.clock_to_output(port).get(clock) if port in view.pins else None
            difference = abs(derate * value / arrival - 1.0) if value is not None else float("inf")
            if worst is None or difference > worst[0]:
                worst = (difference, port, value, arrival)
        difference, port, value, arrival = worst
        good = report["corner"] == corner and difference <= TIMER_TOLERANCE
        print(f"views: {corner} view against the timer at {report['corner']}, worst {port}: "
              f"{'none' if value is None else f'{derate * value:.4f}'} ns derated, {arrival:.4f} ns timed")
        passed &= result(f"views_lib_{corner}_timer", good, f"{difference:.2%}" if value is not None
                         else "no-arc", f"<={TIMER_TOLERANCE:.0%}")
    for corner, view in (("slow", slow), ("fast", fast)):
        low, high = view.tree_path("clk", "min_clock_tree_path"), view.tree_path("clk", "max_clock_tree_path")
        if low is not None and high is not None:
            print(f"views: clk insertion at {corner}, {low:.3f} to {high:.3f} ns, mean {reports[corner]['clocks'].get('clk', 0):.3f} ns")
    return passed


STA_SCRIPT = """
foreach library {{{libraries}}} {{ read_liberty $library }}
read_verilog {{{netlist}}}
link_design {top}
if {{[catch {{read_sdc {{{sdc}}}}} message]}} {{
  puts "views-sdc error $message"
  exit 1
}}
foreach clock [all_clocks] {{
  puts "views-sdc clock [get_name $clock] [get_property $clock period]"
}}
puts "views-sdc read"
"""


def start_sdc_reads(options):
    """One timer session a mode, which reads the netlist and the SDC alone."""
    runs = {}
    for mode, sdc in sorted(options.sdc.items()):
        script = tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False)
        script.write(STA_SCRIPT.format(libraries=" ".join(options.liberty), netlist=options.netlist,
                                       top="acq", sdc=sdc))
        script.close()
        try:
            process = subprocess.Popen([options.sta, "-no_splash", "-exit", script.name], stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            process = error
        runs[mode] = (sdc, script.name, process)
    return runs


def check_sdc(options, runs):
    passed = True
    for mode in ("func", "shift"):
        name = f"views_sdc_{mode}"
        if mode not in runs:
            passed &= unread([name], f"no hand-off SDC for {mode}")
            continue
        sdc, script, process = runs[mode]
        try:
            if isinstance(process, OSError):
                raise process
            output, _ = process.communicate(timeout=100)
            with open(sdc) as handle:
                text = handle.read()
            budgets = Budgets(options.limits, mode)
        except (OSError, subprocess.TimeoutExpired, ViewError, tomllib.TOMLDecodeError) as error:
            passed &= unread([name], error)
            continue
        finally:
            os.unlink(script)
        faults = []
        for number, line in enumerate(text.splitlines(), 1):
            if re.match(r"\s*source\b", line) or "/opt/signoff" in line or "at_mean_arrival" in line:
                faults.append(f"line {number} needs the sign-off's helper: {line.strip()[:60]}")
        messages = [line for line in output.splitlines() if re.match(r"(Error|Warning|\[(ERROR|WARNING))", line)
                    or line.startswith("views-sdc error")]
        faults += [f"the timer says: {line.strip()[:100]}" for line in messages]
        clocks = {}
        for line in output.splitlines():
            words = line.split()
            if words[:2] == ["views-sdc", "clock"]:
                clocks[words[2]] = float(words[3])
        if "views-sdc read" not in output:
            faults.append(f"the timer did not read it (exit {process.returncode})")
        for clock, period in sorted(clocks.items()):
            try:
                limit, uncertainty = budgets.clock(clock)
                if period > limit + 1e-4:
                    faults.append(f"{clock} at {period} ns, over the limit of {limit} ns")
            except ViewError as error:
                faults.append(str(error))
        if not clocks:
            faults.append("no clock")
        for fault in faults[:10]:
            print(f"views: {mode} SDC, {fault}")
        print(f"views: {sdc} read alone by the timer, clocks " +
              ", ".join(f"{clock} {period:g} ns" for clock, period in sorted(clocks.items())))
        passed &= result(name, not faults, len(faults), 0)
    return passed


def start_audit(options):
    command = [sys.executable, options.audit, "--approved", options.approved, "--check", "views_netlist_cells",
               "--verilog", options.netlist]
    for macro in options.macro:
        command += ["--macro", macro]
    try:
        return subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        return error


def check_cells(process):
    if isinstance(process, OSError):
        return unread(["views_netlist_cells"], process)
    try:
        output, _ = process.communicate(timeout=100)
    except subprocess.TimeoutExpired as error:
        process.kill()
        return unread(["views_netlist_cells"], error)
    lines = [line for line in output.splitlines() if line.startswith(("audit:", "CHECK views_netlist_cells "))]
    for line in lines:
        print(line if line.startswith("CHECK") else f"views: {line}")
    verdict = [line for line in lines if line.startswith("CHECK ")]
    if not verdict:
        print(output.strip()[-400:])
        return unread(["views_netlist_cells"], "the cell audit printed no result")
    return process.returncode == 0 and verdict[-1].split()[2] == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/acq/handoff", help="folder of the hand-off views")
    parser.add_argument("--lef-view", help="abstract, default HANDOFF/acq.lef")
    parser.add_argument("--lib-slow", help="default HANDOFF/acq_slow.lib")
    parser.add_argument("--lib-fast", help="default HANDOFF/acq_fast.lib")
    parser.add_argument("--ports-slow", help="default HANDOFF/reports/acq_slow_ports.txt")
    parser.add_argument("--ports-fast", help="default HANDOFF/reports/acq_fast_ports.txt")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, default HANDOFF/acq_MODE.sdc")
    parser.add_argument("--netlist", help="default HANDOFF/acq.v")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--pin-list", default="flow/pins_release_1_0_1.txt", help="the pins held from release 1.0.1")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEFs")
    parser.add_argument("--liberty", action="append", default=[], help="the kit's Liberty at the slow corner")
    parser.add_argument("--limits", action="append", help="limits and the sign-off configuration, in "
                        "that order; default signoff/acq.limits.toml and signoff/acq.toml")
    parser.add_argument("--approved", default="kit/approved_cells.txt")
    parser.add_argument("--audit", default="kit/audit_cells.py")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--items", default=",".join(ITEMS), help="groups to run, of " + ",".join(ITEMS))
    options = parser.parse_args()

    join = os.path.join
    options.lef_view = options.lef_view or join(options.handoff, "acq.lef")
    options.lib_slow = options.lib_slow or join(options.handoff, "acq_slow.lib")
    options.lib_fast = options.lib_fast or join(options.handoff, "acq_fast.lib")
    options.ports_slow = options.ports_slow or join(options.handoff, "reports", "acq_slow_ports.txt")
    options.ports_fast = options.ports_fast or join(options.handoff, "reports", "acq_fast_ports.txt")
    options.netlist = options.netlist or join(options.handoff, "acq.v")
    options.limits = options.limits or ["signoff/acq.limits.toml", "signoff/acq.toml"]
    given = dict(entry.split("=", 1) for entry in options.sdc)
    options.sdc = {mode: given.get(mode, join(options.handoff, f"acq_{mode}.sdc")) for mode in ("func", "shift")}
    items = options.items.split(",")
    unknown = set(items) - set(ITEMS)
    if unknown:
        parser.error(f"unknown items {', '.join(sorted(unknown))}")

    # The slow sessions run beside the parsing
    runs = start_sdc_reads(options) if "sdc" in items else {}
    audit = start_audit(options) if "cells" in items else None
    passed = True
    if "lef" in items:
        passed &= check_lef(options)
    if "pins" in items:
        passed &= check_pins(options)
    if "lib" in items:
        passed &= check_lib(options)
    if "sdc" in items:
        passed &= check_sdc(options, runs)
    if "cells" in items:
        passed &= check_cells(audit)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
