#!/usr/bin/env python3
"""Cells and area of the flat synthesized netlist, by unit."""

import argparse
import collections
import re
import sys

UNITS = ["u_sorter", "u_smp_front", "u_ring_node", "u_cfg", "u_seq", "u_code_feed", "u_report"]
LANE = re.compile(r"(?:g_lane|u_lane)\[(\d+)\]$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")


def read_liberty(paths):
    """Area and output pins of every cell."""
    areas = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = pin = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                if re.match(r"\s*direction\s*:\s*\"?output", line) and cell and pin:
                    outputs[cell].add(pin)
    return areas, outputs


def read_instances(path, areas):
    """(cell, name, [(pin, [nets])]) for every library cell in the netlist."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    for statement in text.split(";"):
        found = INSTANCE.match(statement)
        if not found or found.group(1) not in areas:
            continue
        pins = []
        for pin, connection in PIN.findall(found.group(3)):
            nets = [re.sub(r"\s+", "", net) for net in NET.findall(re.sub(r"\d+'[bhd][0-9a-fA-FxzXZ]+", "", connection))]
            pins.append((pin, nets))
        instances.append((found.group(1), found.group(2).lstrip("\\"), pins))
    return instances


def unit_of(name):
    """The unit of a flat instance name such as g_column[1].g_lane[3].u_lane.acc[2], or None at the top."""
    scopes = name.split(".")[:-1]
    for scope in scopes:
        lane = LANE.match(scope)
        if lane:
            return "u_lane[%s]" % lane.group(1)
    if scopes and scopes[0] in UNITS:
        return scopes[0]
    return None


def is_named(cell):
    """Registers and macros keep the path of their module in the flat netlist."""
    return cell.startswith("RM_") or re.match(r"sg13g2_s?df", cell) is not None


def kind_of(cell):
    if re.match(r"sg13g2_buf_\d+$", cell):
        return "buffer"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if cell.startswith("RM_"):
        return "macro"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files for areas and pins")
    parser.add_argument("--tsv", help="also write the table here")
    args = parser.parse_args()

    areas, outputs = read_liberty(args.lib)
    instances = read_instances(args.netlist, areas)
    if not instances:
        sys.exit("no library cells found in %s" % args.netlist)

    # Synthesis names only registers and macros by their path, so other cells go to the unit whose
    # registers, macros or clock gates they feed. A cell that feeds several units, or only ports and
    # top registers, is counted as top glue.
    readers = collections.defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        for pin, nets in pins:
            if pin not in outputs[cell]:
                for net in nets:
                    readers[net].append(index)
    owner = [unit_of(name) if is_named(cell) else None for cell, name, pins in instances]
    reached = {}

    def units_fed(start):
        # Iterative depth-first search, since cones can be deeper than Python's recursion limit
        stack = [start]
        while stack:
            index = stack[-1]
            if index not in reached:
                reached[index] = None
                cell, name, pins = instances[index]
                for pin, nets in pins:
                    if pin in outputs[cell]:
                        for net in nets:
                            for reader in readers[net]:
                                if not is_named(instances[reader][0]) and reader not in reached:
                                    stack.append(reader)
                continue
            stack.pop()
            if reached[index] is not None:
                continue
            found = set()
            cell, name, pins = instances[index]
            for pin, nets in pins:
                if pin in outputs[cell]:
                    for net in nets:
                        for reader in readers[net]:
                            if is_named(instances[reader][0]):
                                found.add(owner[reader])
                            elif reached.get(reader):
                                found |= reached[reader]
            reached[index] = found
        return reached[start]

    rows = collections.OrderedDict()
    for index, (cell, name, pins) in enumerate(instances):
        unit = owner[index]
        if not is_named(cell):
            fed = units_fed(index)
            unit = next(iter(fed)) if len(fed) == 1 else None
        unit = unit or "top glue"
        row = rows.setdefault(unit, collections.Counter())
        kind = kind_of(cell)
        row[kind] += 1
        row[kind + "_area"] += areas[cell]
        if re.match(r"sg13g2_s?df", cell):
            row["registers"] += 1

    def order(unit):
        lane = re.match(r"u_lane\[(\d+)\]", unit)
        if lane:
            return (0, int(lane.group(1)))
        if unit in UNITS:
            return (1, UNITS.index(unit))
        return (2, 0)

    columns = ["logic", "registers", "logic_area", "buffer", "buffer_area", "tie", "macro", "macro_area"]
    lines = [["unit"] + columns]
    total = collections.Counter()
    for unit in sorted(rows, key=order):
        total.update(rows[unit])
        lines.append([unit] + [rows[unit][column] for column in columns])
    lines.append(["total"] + [total[column] for column in columns])
    for line in lines:
        cells = [line[0].ljust(14)]
        for value in line[1:]:
            cells.append(("%.0f" % value if isinstance(value, float) else str(value)).rjust(11))
        print(" ".join(cells))
    print()
    print("standard cells %d (logic %d, buffers %d, ties %d), macros %d" %
          (total["logic"] + total["buffer"] + total["tie"], total["logic"], total["buffer"], total["tie"],
           total["macro"]))
    print("standard cell area %.0f um2, macro area %.0f um2" %
          (total["logic_area"] + total["buffer_area"] + total["tie_area"], total["macro_area"]))
    if args.tsv:
        with open(args.tsv, "w") as out:
            for line in lines:
                out.write("\t".join("%.1f" % v if isinstance(v, float) else str(v) for v in line) + "\n")


if __name__ == "__main__":
    main()
