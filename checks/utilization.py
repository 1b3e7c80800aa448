#!/usr/bin/env python3
"""Utilization counted as the floorplan plan counts it, from a DEF and its LEFs."""

import argparse
import math
import re
import sys

import design_files

SPACERS = re.compile(r"^sg13g2_(fill|decap)_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=100.0, help="percent")
    parser.add_argument("--target", type=float, default=62.0, help="planned percent, printed for comparison")
    parser.add_argument("--aspect", type=float, default=3.5)
    options = parser.parse_args()

    try:
        library = design_files.read_lef(options.lef)
        design = design_files.read_def(options.def_path, {"COMPONENTS"}, library)
        design.require("COMPONENTS")
        x0, y0, x1, y1 = design.core
    except (design_files.FormatError, OSError, ValueError) as error:
        print(f"utilization: ERROR: {error}")
        print(f"CHECK utilization FAIL unread {options.limit:g}")
        return 1

    # areas
    cells = macros = 0
    cell_area = macro_area = 0.0
    for component in design.components.values():
        master = library.master(component.master)
        if master.is_macro:
            macros += 1
            macro_area += master.area
        elif not SPACERS.match(master.name) and "SPACER" not in master.kind:
            cells += 1
            cell_area += master.area
    width = design.um(x1 - x0)
    height = design.um(y1 - y0)
    core_area = width * height
    utilization = 100 * (cell_area + macro_area) / core_area

    # outline that the target would give
    planned_area = (cell_area + macro_area) / (options.target / 100)
    planned_width = math.sqrt(planned_area * options.aspect)
    planned_height = planned_width / options.aspect

    print(f"utilization: {options.def_path}")
    print(f"utilization: {cells} standard cells {cell_area:.0f} um2 (no fill or decap), "
          f"{macros} macros {macro_area:.0f} um2")
    print(f"utilization: core {width:.2f} x {height:.2f} um, {core_area:.0f} um2")
    print(f"utilization: {utilization:.2f}% against the planned {options.target:g}% at RTL freeze")
    print(f"utilization: {options.target:g}% at {options.aspect:g}:1 would give a core of "
          f"{planned_width:.2f} x {planned_height:.2f} um")
    passed = utilization <= options.limit
    print(f"CHECK utilization {'PASS' if passed else 'FAIL'} {utilization:.2f} {options.limit:g}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
