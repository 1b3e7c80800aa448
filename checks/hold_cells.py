#!/usr/bin/env python3
"""Hold-repair cells against the cell area, in all and on the SRAM inputs."""

import argparse
import fnmatch
import re
import sys

import design_files

PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
SPACERS = re.compile(r"^sg13g2_(fill|decap)_")


def result(name, passed, figure, limit):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} {limit}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pattern", default="hold*", help="names of the hold-repair instances")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the cell area")
    parser.add_argument("--sram-limit", type=float, default=1.0, help="percent of the cell area")
    options = parser.parse_args()

    try:
        library = design_files.read_lef(options.lef)
        design = design_files.read_def(options.def_path, {"COMPONENTS", "NETS"}, library)
        design.require("COMPONENTS", "NETS")
        figures = measure(design, library, options.pattern)
    except (design_files.FormatError, OSError, ValueError) as error:
        print(f"hold: ERROR: {error}")
        result("hold_area", False, "unread", f"{options.limit:.1f}")
        result("hold_sram_area", False, "unread", f"{options.sram_limit:.1f}")
        return 1

    cell_area, holds, hold_area, sram_holds, sram_area, pins, masters = figures
    share = 100 * hold_area / cell_area
    sram_share = 100 * sram_area / cell_area
    kinds = ", ".join(f"{count} {name}" for name, count in sorted(masters.items()))
    print(f"hold: {options.def_path}")
    print(f"hold: standard cells {cell_area:.1f} um2 (no macros, fill or decap)")
    if holds:
        print(f"hold: {holds} instances named {options.pattern} ({kinds}), {hold_area:.1f} um2, {share:.3f}% of the cell area")
    else:
        print(f"hold: 0 instances named {options.pattern}, so both figures are 0")
    print(f"hold: {sram_holds} of them reach {pins} SRAM input pins through buffers and delay cells, "
          f"{sram_area:.1f} um2, {sram_share:.3f}% of the cell area")
    area_passed = share < options.limit
    sram_passed = sram_share < options.sram_limit
    result("hold_area", area_passed, f"{share:.3f}", f"{options.limit:.1f}")
    result("hold_sram_area", sram_passed, f"{sram_share:.3f}", f"{options.sram_limit:.1f}")
    return 0 if area_passed and sram_passed else 1


def measure(design, library, pattern):
    # cell area
    cell_area = 0.0
    for component in design.components.values():
        master = library.master(component.master)
        if not master.is_macro and not SPACERS.match(master.name) and "SPACER" not in master.kind:
            cell_area += master.area
    if cell_area <= 0:
        raise design_files.FormatError(f"{design.path}: no standard cells")

    # connectivity
    pins_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pins_of.setdefault(instance, []).append((pin, net))

    def direction(instance, pin):
        master = library.master(design.components[instance].master)
        if pin not in master.pins:
            raise design_files.FormatError(f"{design.path}: {instance} ({master.name}) has no pin {pin}")
        return master.pins[pin]

    def is_hold(name):
        return fnmatch.fnmatchcase(name.replace("\\", ""), pattern)

    # SRAM input pins reached from a hold cell's output through buffers and delay cells
    def sram_pins(start):
        found = set()
        seen = {start}
        queue = [start]
        while queue:
            instance = queue.pop()
            for pin, net in pins_of.get(instance, []):
                if direction(instance, pin) != "OUTPUT":
                    continue
                for load, load_pin in design.nets[net]:
                    if load == "PIN" or load == instance:
                        continue
                    master = library.master(design.components[load].master)
                    if master.is_macro:
                        if direction(load, load_pin) == "INPUT":
                            found.add((load, load_pin))
                    elif (PASS_THROUGH.match(master.name) or is_hold(load)) and load not in seen:
                        seen.add(load)
                        queue.append(load)
        return found

    holds = 0
    hold_area = 0.0
    sram_holds = 0
    sram_area = 0.0
    reached = set()
    masters = {}
    for name, component in design.components.items():
        if not is_hold(name):
            continue
        master = library.master(component.master)
        holds += 1
        hold_area += master.area
        masters[master.name] = masters.get(master.name, 0) + 1
        pins = sram_pins(name)
        if pins:
            sram_holds += 1
            sram_area += master.area
            reached |= pins
    return cell_area, holds, hold_area, sram_holds, sram_area, len(reached), masters


if __name__ == "__main__":
    sys.exit(main())
