#!/usr/bin/env python3
"""Antenna figures of the abstract's signal pins, from the final DEF and the cell LEFs."""

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class AntennaError(Exception):
    pass


def read_lefs(paths):
    """Routing layers in order, the layers of each via, and the antenna areas of each cell pin."""
    routing = []
    vias = {}
    pins = {}
    for path in paths:
        block = None
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                key = words[0].upper()
                if block is None and macro is None:
                    if key == "LAYER" and len(words) == 2:
                        block = ("LAYER", words[1])
                    elif key == "VIA" and len(words) >= 2:
                        block = ("VIA", words[1])
                        vias[words[1]] = set()
                    elif key == "MACRO":
                        macro = words[1]
                    elif key == "PROPERTYDEFINITIONS":
                        block = ("SKIP", key)
                    continue
                if block is not None:
                    kind, name = block
                    if key == "END" and len(words) > 1 and words[1] == name:
                        block = None
                    elif kind == "LAYER" and key == "TYPE" and words[1] == "ROUTING":
                        routing.append(name)
                    elif kind == "VIA" and key == "LAYER":
                        vias[name].add(words[1])
                    continue
                if key == "END" and len(words) > 1 and words[1] == macro and pin is None:
                    macro = None
                elif key == "PIN" and pin is None:
                    pin = words[1]
                    pins[(macro, pin)] = {"direction": "", "gate": 0.0, "diff": 0.0}
                elif pin is not None:
                    entry = pins[(macro, pin)]
                    if key == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif key == "DIRECTION":
                        entry["direction"] = words[1]
                    elif key == "ANTENNAGATEAREA":
                        entry["gate"] = max(entry["gate"], float(words[1]))
                    elif key == "ANTENNADIFFAREA":
                        entry["diff"] = max(entry["diff"], float(words[1]))
    if not routing:
        raise AntennaError("no routing layers in the LEFs")
    return routing, vias, pins


def read_def(path, vias):
    """Signal ports with their net, and each such net's cell pins and routing layers."""
    ports = {}
    masters = {}
    nets = {}
    wanted = set()
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if words and words[0] in ("PINS", "COMPONENTS", "NETS", "VIAS"):
                    section = words[0]
                    wanted = {port["net"] for port in ports.values() if port["use"] == "SIGNAL"}
                continue
            if line.startswith("END "):
                section = None
                current = None
                continue
            words = line.split()
            if not words:
                continue
            if section == "PINS":
                if words[0] == "-":
                    current = words[1]
                    ports[current] = {"net": "", "use": "SIGNAL", "direction": "", "layers": set()}
                for index, word in enumerate(words[:-1]):
                    if word == "NET":
                        ports[current]["net"] = words[index + 1]
                    elif word in ("USE", "DIRECTION"):
                        ports[current][word.lower()] = words[index + 1]
                    elif word == "LAYER":
                        ports[current]["layers"].add(words[index + 1])
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "VIAS" and words[0] == "-":
                if "LAYERS" in words:
                    at = words.index("LAYERS")
                    vias[words[1]] = set(words[at + 1:at + 4])
                else:
                    vias[words[1]] = {words[index + 1] for index, word in enumerate(words) if word == "RECT"}
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1] if words[1] in wanted else None
                    if current:
                        nets[current] = {"pins": [], "layers": set()}
                if current is None:
                    continue
                net = nets[current]
                if not net["layers"] and "+" not in words and words[0] != "NEW":
                    net["pins"].extend(CONNECTION.findall(line))
                elif words[0] == "-":
                    net["pins"].extend(CONNECTION.findall(line.split("+", 1)[0]))
                for index, word in enumerate(words):
                    if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
                        net["layers"].add(words[index + 1])
                    elif word in vias:
                        net["layers"].update(vias[word])
                if words[-1] == ";":
                    current = None
    if not ports:
        raise AntennaError(f"{path}: no PINS")
    return ports, masters, nets


def figures(def_path, lef_paths):
    """{port: (direction, gate area, diff area, layer)} for every signal port."""
    routing, vias, pins = read_lefs(lef_paths)
    ports, masters, nets = read_def(def_path, vias)
    found = {}
    for name, port in sorted(ports.items()):
        if port["use"] != "SIGNAL":
            continue
        net = nets.get(port["net"])
        if net is None:
            raise AntennaError(f"port {name}: net {port['net']} is not in NETS")
        gate = diff = 0.0
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            if instance not in masters:
                raise AntennaError(f"net {port['net']}: no component {instance}")
            entry = pins.get((masters[instance], pin))
            if entry is None:
                raise AntennaError(f"net {port['net']}: no LEF pin {masters[instance]}/{pin}")
            if entry["direction"] == "INPUT" and entry["gate"] == 0.0 and entry["diff"] == 0.0:
                raise AntennaError(f"net {port['net']}: {masters[instance]}/{pin} has no gate area")
            gate += entry["gate"] if entry["direction"] == "INPUT" else 0.0
            diff += entry["diff"]

        # The cells join the pin on the highest layer that the net reaches, so that is where the
        # chip's wire first sees their gates and diffusion.
        used = [layer for layer in routing if layer in net["layers"] | port["layers"]]
        if not used:
            raise AntennaError(f"port {name}: no routing layer on its net")
        found[name] = (port["direction"], gate, diff, used[-1])
    return found


def annotate(lines, found):
    """Set ANTENNAGATEAREA on inputs and ANTENNADIFFAREA on outputs, keeping the writer's other lines."""
    result = []
    changed = []
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if len(words) == 2 and words[0] == "PIN" and words[1] in found:
            name = words[1]
            end = index
            while lines[end].split()[:2] != ["END", name]:
                end += 1
            block, notes = annotate_pin(lines[index:end + 1], name, found[name])
            result.extend(block)
            changed.extend(notes)
            index = end + 1
            continue
        result.append(lines[index])
        index += 1
    return result, changed


def annotate_pin(block, name, figure):
    direction, gate, diff, layer = figure
    wanted = {}
    if gate > 0.0:
        wanted["ANTENNAGATEAREA"] = gate
    if diff > 0.0:
        wanted["ANTENNADIFFAREA"] = diff
    if direction == "INPUT" and "ANTENNAGATEAREA" not in wanted:
        raise AntennaError(f"input {name} reaches no gate")
    if direction == "OUTPUT" and "ANTENNADIFFAREA" not in wanted:
        raise AntennaError(f"output {name} has no driver diffusion")

    notes = []
    result = []
    for line in block:
        words = line.split()
        if words and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            if words[0] not in wanted:
                notes.append(f"{name}: {words[0]} {words[1]} dropped")
                continue
            value = wanted.pop(words[0])
            text = f"    {words[0]} {value:.6f} LAYER {layer} ;"
            if line.rstrip() != text:
                notes.append(f"{name}: {line.strip()} set to {text.strip()}")
            result.append(text)
            continue
        result.append(line.rstrip())

    # Figures that the writer left out go after the USE line, with the oxide model for a gate
    if wanted:
        at = next(index for index, line in enumerate(result) if line.split()[:1] == ["USE"]) + 1
        added = []
        if "ANTENNAGATEAREA" in wanted and not any(line.split()[:1] == ["ANTENNAMODEL"] for line in result):
            added.append("    ANTENNAMODEL OXIDE1 ;")
        for key, value in wanted.items():
            added.append(f"    {key} {value:.6f} LAYER {layer} ;")
            notes.append(f"{name}: {key} {value:.6f} added")
        result[at:at] = added
    return result, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF abstract as the writer left it")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEFs")
    parser.add_argument("--header", required=True, help="first comment line of the written LEF")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    try:
        found = figures(options.def_path, options.lef)
        with open(options.abstract) as handle:
            lines = handle.read().splitlines()
        lines, changed = annotate(lines, found)
        pins = sum(1 for line in lines if line.split()[:1] == ["PIN"])
    except (AntennaError, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"lef_antenna: ERROR: {error}")
        return 1

    # The writer's own stamp gives way to the project's header
    if lines and lines[0].startswith("#"):
        lines = lines[1:]
    with open(options.output, "w") as handle:
        handle.write(f"# {options.header}\n")
        handle.write("\n".join(lines) + "\n")

    inputs = sum(1 for figure in found.values() if figure[0] == "INPUT")
    outputs = sum(1 for figure in found.values() if figure[0] == "OUTPUT")
    print(f"lef_antenna: {len(found)} signal pins of {pins} ({inputs} inputs, {outputs} outputs), "
          f"{len(changed)} figures differ from the writer's")
    for note in changed:
        print(f"lef_antenna: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
