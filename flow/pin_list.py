#!/usr/bin/env python3
"""Pin list of a layout: written once from a DEF, then held against a DEF, a LEF abstract or another list."""

import argparse
import re
import sys

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}
CORNER = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SUPPLY = ("POWER", "GROUND")
COLUMNS = "name direction use layer x0 y0 x1 y1"


class PinError(Exception):
    pass


def new_pin():
    return {"direction": "", "use": "SIGNAL", "shapes": []}


# Readers, each giving units, die and {name: pin} with shapes in database units from the die's origin

def read_def(path):
    units = None
    die = None
    pins = {}
    section = False
    pin = None
    shapes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = tuple(int(value) for point in CORNER.findall(line)[:2] for value in point)
                elif words[0] == "PINS":
                    section = True
                continue
            if words[:2] == ["END", "PINS"]:
                section = None
                break
            if words[0] == "-":
                pin = new_pin()
                pins[words[1]] = pin
                shapes = []
            for index, word in enumerate(words[:-1]):
                if word in ("DIRECTION", "USE"):
                    pin[word.lower()] = words[index + 1]
                elif word == "LAYER":
                    corners = [int(value) for point in CORNER.findall(line) for value in point]
                    shapes.append((words[index + 1], corners[:4]))
                elif word in ("PLACED", "FIXED", "COVER"):
                    x, y = int(words[index + 2]), int(words[index + 3])
                    turn = ORIENT[words[index + 5]]
                    for layer, (x0, y0, x1, y1) in shapes:
                        (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                        pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by),
                                                      x + max(ax, bx), y + max(ay, by))))
                    shapes = []
    if section is not None:
        raise PinError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise PinError(f"{path}: no UNITS or DIEAREA")
    return units, die, pins


def read_lef(path):
    """The first MACRO of an abstract, in the units that the file declares."""
    units = None
    name = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if name is None:
            if key == "DATABASE" and words[1] == "MICRONS":
                units = int(words[2])
            elif key == "MACRO":
                name = words[1]
            continue
        if pin is None:
            if key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = new_pin()
                pins[words[1]] = pin
                pin_name = words[1]
            elif key == "END" and words[1:2] == [name]:
                break
            continue
        if key == "END" and words[1:2] == [pin_name]:
            pin = None
            layer = None
        elif key in ("DIRECTION", "USE"):
            pin[key.lower()] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = words[3:] if words[1] == "MASK" else words[1:]
            if units is None:
                raise PinError(f"{path}:{number}: a RECT before the DATABASE MICRONS line")
            box = tuple(round(float(value) * units) for value in values[:4])
            pin["shapes"].append((layer, box))
        elif key in ("POLYGON", "PATH", "VIA"):
            raise PinError(f"{path}:{number}: cannot read {key} in pin {pin_name}")
    else:
        raise PinError(f"{path}: no END of the MACRO")
    if size is None or pin is not None:
        raise PinError(f"{path}: no MACRO with a SIZE, or the file ends inside a pin")
    return units, (0, 0, round(size[0] * units), round(size[1] * units)), pins


def read_list(path):
    units = None
    die = None
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "units" and len(words) == 2:
                units = int(words[1])
            elif words[0] == "die" and len(words) == 5:
                die = tuple(int(value) for value in words[1:])
            elif len(words) == 8:
                name, direction, use, layer = words[:4]
                pin = pins.setdefault(name, new_pin())
                pin["direction"] = direction
                pin["use"] = use
                pin["shapes"].append((layer, tuple(int(value) for value in words[4:])))
            else:
                raise PinError(f"{path}:{number}: cannot read {line.strip()!r}")
    if units is None or die is None or not pins:
        raise PinError(f"{path}: no units, die or pins")
    return units, die, pins


def read_layout(path):
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith(".lef"):
        return read_lef(path)
    return read_list(path)


# List

def write_list(path, source, units, die, pins):
    signals = sorted(name for name, pin in pins.items() if pin["use"] not in SUPPLY)
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in SUPPLY)
    lines = [
        f"# Generated by flow/pin_list.py from {source}. Do not edit.",
        "# Shapes in database units from the die's lower left corner. A supply pin has one line a strap.",
        f"units {units}",
        "die " + " ".join(str(value) for value in die),
        f"# {COLUMNS}",
    ]
    for name in signals + supplies:
        pin = pins[name]
        if pin["use"] not in SUPPLY and len(pin["shapes"]) != 1:
            raise PinError(f"{name} has {len(pin['shapes'])} shapes, expected one")
        for layer, box in sorted(pin["shapes"]):
            lines.append(" ".join([name, pin["direction"], pin["use"], layer] + [str(value) for value in box]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(signals), len(supplies)


# Comparison

def describe(shapes, units):
    return ", ".join(f"{layer} ({' '.join(f'{value / units:.3f}' for value in box)})" for layer, box in shapes)


def differences(reference, candidate):
    """Faults of the candidate against the reference, one line each."""
    ref_units, ref_die, ref_pins = reference
    units, die, pins = candidate
    if units != ref_units:
        return [f"database units {units}, the reference has {ref_units}"]
    faults = []
    if die != ref_die:
        faults.append(f"die {die}, the reference has {ref_die}")
    for name in sorted(set(ref_pins) | set(pins)):
        if name not in pins:
            faults.append(f"{name} missing")
            continue
        if name not in ref_pins:
            faults.append(f"{name} extra, at {describe(pins[name]['shapes'], units)}")
            continue
        want = sorted(ref_pins[name]["shapes"])
        have = sorted(pins[name]["shapes"])
        if ref_pins[name]["direction"] != pins[name]["direction"]:
            faults.append(f"{name} is {pins[name]['direction']}, {ref_pins[name]['direction']} in the reference")
        if want == have:
            continue
        if len(want) != 1 or len(have) != 1:
            lost = [shape for shape in want if shape not in have]
            added = [shape for shape in have if shape not in want]
            faults.append(f"{name}: {len(lost)} shapes lost, {len(added)} added, first "
                          f"{describe((lost + added)[:1], units)}")
            continue
        (want_layer, (a0, b0, a1, b1)), (have_layer, (c0, d0, c1, d1)) = want[0], have[0]
        if want_layer != have_layer:
            kind = "re-layered"
        elif (a1 - a0, b1 - b0) != (c1 - c0, d1 - d0):
            kind = "resized"
        else:
            kind = f"moved by {(c0 - a0) / units:.3f} {(d0 - b0) / units:.3f} um"
        faults.append(f"{name} {kind}: {describe(have, units)}, {describe(want, units)} in the reference")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the list from a DEF")
    write.add_argument("def_file")
    write.add_argument("-o", "--output", required=True)
    write.add_argument("--source", required=True, help="the layout, as the header names it")
    check = commands.add_parser("check", help="hold a layout to a reference; .def, .lef or a list")
    check.add_argument("reference")
    check.add_argument("candidate")
    options = parser.parse_args()

    try:
        if options.command == "write":
            units, die, pins = read_def(options.def_file)
            signals, supplies = write_list(options.output, options.source, units, die, pins)
            print(f"pin_list: {options.output}: {signals} signal pins and {supplies} supply pins")
            return 0
        reference = read_layout(options.reference)
        candidate = read_layout(options.candidate)
    except (PinError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"pin_list: ERROR: {error}", file=sys.stderr)
        return 1
    faults = differences(reference, candidate)
    for fault in faults:
        print(f"pin_list: {fault}")
    count = len(reference[2])
    print(f"pin_list: {options.candidate} against {options.reference}: {count} pins, "
          f"{len(faults)} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
