#!/usr/bin/env python3
"""Layers that belong to the chip: nothing on TopMetal2 in the GDS, supply straps on their own layers."""

import argparse
import os
import re
import sys

import design_files

STRAP_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
STACK_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1"}
CHIP_LAYERS = ("TopMetal2", "TopVia2")


def result(name, passed, figure, limit):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} {limit}")
    return passed


def chip_layer_numbers(properties):
    # The kit's KLayout layer properties name each layer and purpose (TopMetal2.drawing as 134/0).
    # Every purpose of the chip's layers counts, pins, labels and fill included.
    with open(properties) as handle:
        text = handle.read()
    numbers = {}
    for name, layer in re.findall(r"<name>(\w+)\.\w+</name>\s*<source>(\d+)/\d+</source>", text):
        if name in CHIP_LAYERS:
            numbers.setdefault(name, set()).add(int(layer))
    missing = [name for name in CHIP_LAYERS if name not in numbers]
    if missing:
        raise ValueError(f"{properties}: no layer numbers for {', '.join(missing)}")
    return {name: min(layers) for name, layers in numbers.items()}


def check_gds(path, properties):
    try:
        import klayout.db as db
    except ImportError:
        print("layers: ERROR: the klayout Python module is not available (use $PYTHON_EXE)")
        return result("layers_topmetal2", False, "unread", 0)
    try:
        numbers = chip_layer_numbers(properties)
        if not os.path.isfile(path):
            raise ValueError(f"{path}: no such file")
        layout = db.Layout()
        layout.read(path)
        if layout.cells() == 0:
            raise ValueError(f"{path}: no cells")
    except (ValueError, OSError, RuntimeError) as error:
        print(f"layers: ERROR: {str(error).splitlines()[0]}")
        return result("layers_topmetal2", False, "unread", 0)

    print(f"layers: {path}, chip layers " + ", ".join(f"{name} {number}" for name, number in numbers.items()))
    chip = {number: name for name, number in numbers.items()}
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in chip:
            continue
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                found += count
                print(f"layers: {count} shapes on {chip[info.layer]} ({info.layer}/{info.datatype}) in {cell.name}")
    return result("layers_topmetal2", found == 0, found, 0)


def check_supply(def_path, lefs):
    try:
        library = design_files.read_lef(lefs)
        design = design_files.read_def(def_path, {"VIAS", "PINS", "SPECIALNETS"}, library)
        design.require("PINS", "SPECIALNETS")
    except (design_files.FormatError, OSError, ValueError) as error:
        print(f"layers: ERROR: {error}")
        return result("layers_supply", False, "unread", 0)

    supplies = {pin["net"] for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND")}
    supplies |= {net.name for net in design.special_nets.values() if net.use in ("POWER", "GROUND")}
    if not supplies:
        print(f"layers: ERROR: {def_path} has no supply net")
        return result("layers_supply", False, "unread", 0)

    faults = {}
    shapes = {}
    for net in design.special_nets.values():
        if net.name not in supplies:
            continue
        for layer, kind in net.wires:
            shapes[layer] = shapes.get(layer, 0) + 1
            if layer not in STRAP_LAYERS:
                faults[f"{net.name} {kind} on {layer}"] = faults.get(f"{net.name} {kind} on {layer}", 0) + 1
        for via in set(net.via_uses):
            outside = design_files.via_layers(design, via) - STACK_LAYERS
            if outside:
                faults[f"{net.name} via {via} reaches {', '.join(sorted(outside))}"] = net.via_uses.count(via)
    for name, pin in design.pins.items():
        if pin["net"] in supplies:
            for layer in pin["layers"] - STRAP_LAYERS:
                faults[f"pin {name} on {layer}"] = 1
    print(f"layers: {def_path}, supply nets {', '.join(sorted(supplies))}, straps by layer "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(shapes.items())))
    for fault, count in sorted(faults.items()):
        print(f"layers: {count} x {fault}")
    return result("layers_supply", not faults, sum(faults.values()), 0)


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--layer-properties", default=os.path.join(kit, "libs.tech/klayout/tech/sg13g2.lyp"))
    options = parser.parse_args()
    if not options.gds and not options.def_path:
        print("layers: ERROR: give --gds or --def")
        return 1
    passed = True
    if options.gds:
        passed &= check_gds(options.gds, options.layer_properties)
    if options.def_path:
        passed &= check_supply(options.def_path, options.lef)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
