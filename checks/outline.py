#!/usr/bin/env python3
"""Core aspect from a DEF, and the pin sides from the floorplan check's log of the same DEF."""

import argparse
import re
import sys

import design_files


def result(name, passed, figure, limit):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} {limit}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan-log", required=True, help="output of flow/check_floorplan.tcl on the DEF")
    parser.add_argument("--aspect", type=float, default=3.5)
    parser.add_argument("--tolerance", type=float, default=0.1)
    options = parser.parse_args()
    limit = f"{options.aspect:g}+-{options.tolerance:g}"
    passed = True

    # core aspect
    try:
        library = design_files.read_lef(options.lef)
        design = design_files.read_def(options.def_path, set(), library)
        x0, y0, x1, y1 = design.core
        width = design.um(x1 - x0)
        height = design.um(y1 - y0)
        aspect = width / height
        print(f"outline: {options.def_path}, core {width:.2f} x {height:.2f} um, {aspect:.3f}:1")
        passed &= result("outline_aspect", abs(aspect - options.aspect) <= options.tolerance, f"{aspect:.3f}", limit)
    except (design_files.FormatError, OSError, ValueError, ZeroDivisionError) as error:
        print(f"outline: ERROR: {error}")
        passed &= result("outline_aspect", False, "unread", limit)

    # pin sides, as the floorplan check judged them on the same DEF
    try:
        with open(options.floorplan_log) as handle:
            text = handle.read()
    except OSError as error:
        print(f"outline: ERROR: {error}")
        return int(not result("pin_sides", False, "unread", 0) or not passed)
    read = re.search(r"Reading DEF file: (\S+)", text)
    pins = re.search(r"^(PASS|FAIL) pins: (\d+) signal pins by interface(?:: (.*))?$", text, re.M)
    if not read or read.group(1) != options.def_path:
        print(f"outline: ERROR: {options.floorplan_log} is not the floorplan check of {options.def_path}")
        passed &= result("pin_sides", False, "unread", 0)
    elif not pins:
        print(f"outline: ERROR: {options.floorplan_log} has no pins line")
        passed &= result("pin_sides", False, "unread", 0)
    else:
        faults = pins.group(3).split("; ") if pins.group(3) else []
        print(f"outline: {pins.group(0)}")
        passed &= result("pin_sides", pins.group(1) == "PASS" and not faults, len(faults), 0)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
