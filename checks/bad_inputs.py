#!/usr/bin/env python3
"""Damaged copies of a layout, netlist or GDS, for showing that each check fails."""

import argparse
import bisect
import re
import sys

import design_files


# DEF text

class DefText:
    """A DEF as lines. Added components and nets are kept aside and go in at write time, so the
    line numbers of the net index stay valid."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.added = {"COMPONENTS": [], "NETS": []}
        self.token_lines = None
        self.net_lines = None
        self.net_starts = None

    def section(self, name):
        start = next(index for index, line in enumerate(self.lines) if line.startswith(f"{name} "))
        end = next(index for index in range(start, len(self.lines)) if self.lines[index].startswith(f"END {name}"))
        return start, end

    def index_nets(self):
        if self.token_lines is not None:
            return
        self.token_lines = {}
        self.net_lines = {}
        start, end = self.section("NETS")
        for index in range(start + 1, end):
            line = self.lines[index]
            words = line.split()
            if len(words) > 1 and words[0] == "-":
                self.net_lines[words[1]] = index
            for token in re.findall(r"\( \S+ \S+ \)", line):
                self.token_lines[token] = index
        self.net_starts = sorted(self.net_lines.values())

    def add(self, name, lines):
        self.added[name].extend(lines)

    def write(self, path):
        for name, lines in self.added.items():
            if not lines:
                continue
            start, end = self.section(name)
            self.lines[end:end] = lines
            count = int(self.lines[start].split()[1]) + len(lines)
            self.lines[start] = f"{name} {count} ;"
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines))


def rename_tokens(text, section, renamed):
    start, end = text.section(section)
    for index in range(start + 1, end):
        words = text.lines[index].split(" ")
        changed = False
        for position, word in enumerate(words):
            if word in renamed and position > 0 and words[position - 1] in ("-", "("):
                words[position] = renamed[word]
                changed = True
        if changed:
            text.lines[index] = " ".join(words)


def move_connection(text, instance, pin):
    """Take (instance pin) off its net and return the net's name."""
    text.index_nets()
    token = f"( {instance} {pin} )"
    if token not in text.token_lines:
        raise SystemExit(f"bad_inputs: {instance} {pin} is on no net")
    index = text.token_lines.pop(token)
    text.lines[index] = text.lines[index].replace(" " + token, "", 1)
    net_index = text.net_starts[bisect.bisect_right(text.net_starts, index) - 1]
    return text.lines[net_index].split()[1]


def add_to_net(text, net, token):
    text.index_nets()
    if net not in text.net_lines:
        raise SystemExit(f"bad_inputs: no net {net}")
    index = text.net_lines[net]
    text.lines[index] = text.lines[index].replace(f"- {net} ", f"- {net} {token} ", 1)


def chain(text, name, master, count, start_net, instance, pin, x, y):
    """Put count cells of master between start_net and (instance pin)."""
    components = []
    nets = []
    for step in range(count):
        cell = f"{name}_{step}"
        components.append(f"    - {cell} {master} + PLACED ( {x} {y} ) N ;")
        if step == 0:
            add_to_net(text, start_net, f"( {cell} A )")
        else:
            nets.append(f"    - {name}_net_{step - 1} ( {name}_{step - 1} X ) ( {cell} A ) + USE SIGNAL ;")
    nets.append(f"    - {name}_net_{count - 1} ( {name}_{count - 1} X ) ( {instance} {pin} ) + USE SIGNAL ;")
    text.add("COMPONENTS", components)
    text.add("NETS", nets)


def cell_area(library, design):
    masters = [library.master(component.master) for component in design.components.values()]
    return sum(master.area for master in masters if not master.is_macro and "SPACER" not in master.kind)


def read(path, lefs, sections):
    library = design_files.read_lef(lefs)
    return library, design_files.read_def(path, sections, library)


# Damage, one kind each

def hold_area(options):
    # Give buffers hold-repair names until they make 2.5% of the cell area
    library, design = read(options.input, options.lef, {"COMPONENTS"})
    total = cell_area(library, design)
    renamed = {}
    area = 0.0
    for name, component in design.components.items():
        master = library.master(component.master)
        if not master.name.startswith("sg13g2_buf") or name.startswith("hold"):
            continue
        renamed[name] = "hold_" + name
        area += master.area
        if area > 0.025 * total:
            break
    if area <= 0.025 * total:
        raise SystemExit("bad_inputs: too few buffers to rename")
    text = DefText(options.input)
    rename_tokens(text, "COMPONENTS", renamed)
    rename_tokens(text, "NETS", renamed)
    text.write(options.output)
    print(f"bad_inputs: {len(renamed)} buffers renamed hold_*, {100 * area / total:.2f}% of the cell area")


def hold_sram(options):
    # Large hold buffers in front of SRAM inputs, 1.2% of the cell area in all
    library, design = read(options.input, options.lef, {"COMPONENTS", "NETS"})
    total = cell_area(library, design)
    buffer = library.master("sg13g2_buf_16")
    targets = []
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = library.master(design.components[instance].master)
            if master.is_macro and master.pins.get(pin) == "INPUT" and len(connections) > 1:
                targets.append((instance, pin))
    count = int(0.012 * total / buffer.area) + 1
    if len(targets) < count:
        raise SystemExit(f"bad_inputs: {len(targets)} connected SRAM inputs, {count} wanted")
    text = DefText(options.input)
    for number, (instance, pin) in enumerate(targets[:count]):
        component = design.components[instance]
        net = move_connection(text, instance, pin)
        chain(text, f"hold_sram_{number}", buffer.name, 1, net, instance, pin, component.x, component.y)
    text.write(options.output)
    print(f"bad_inputs: {buffer.name} before {count} SRAM inputs, {100 * count * buffer.area / total:.2f}% of the cell area")


def half_rows(options):
    # Rows only in the south half, so the core is half as high
    text = DefText(options.input)
    rows = [line for line in text.lines if line.startswith("ROW ")]
    heights = sorted(int(line.split()[4]) for line in rows)
    middle = (heights[0] + heights[-1]) / 2
    text.lines = [line for line in text.lines if not (line.startswith("ROW ") and int(line.split()[4]) > middle)]
    text.write(options.output)
    print(f"bad_inputs: rows above y = {middle:.0f} removed")


def pin_edge(options):
    # One north pin moved to the south edge
    text = DefText(options.input)
    start, end = text.section("PINS")
    for index in range(start + 1, end):
        if text.lines[index].split()[:2] == ["-", options.pin]:
            for place in range(index, end):
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text.lines[place])
                if match:
                    text.lines[place] = text.lines[place].replace(match.group(0),
                                                                  f"+ {match.group(1)} ( {match.group(2)} 360 ) N")
                    text.write(options.output)
                    print(f"bad_inputs: {options.pin} moved from y = {match.group(3)} to the south edge")
                    return
    raise SystemExit(f"bad_inputs: no pin {options.pin}")


def die_wide(options):
    # The die one site wider than the frozen outline
    text = DefText(options.input)
    for index, line in enumerate(text.lines):
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line.strip())
        if match:
            x1 = int(match.group(3)) + 480
            text.lines[index] = f"DIEAREA ( {match.group(1)} {match.group(2)} ) ( {x1} {match.group(4)} ) ;"
            text.write(options.output)
            print(f"bad_inputs: die widened to x = {x1}")
            return
    raise SystemExit("bad_inputs: no DIEAREA")


def supply_layer(options):
    # One TopMetal1 supply strap drawn on Metal3 instead
    text = DefText(options.input)
    start, end = text.section("SPECIALNETS")
    for index in range(start + 1, end):
        if re.search(r"\b(ROUTED|NEW) TopMetal1 \d+ ", text.lines[index]):
            text.lines[index] = text.lines[index].replace("TopMetal1", "Metal3", 1)
            text.write(options.output)
            print("bad_inputs: one TopMetal1 strap moved to Metal3")
            return
    raise SystemExit("bad_inputs: no TopMetal1 strap")


def late_clocks(options):
    # Delay cells before one register of each clock and before the first bank's clock pin
    library, design = read(options.input, options.lef, {"COMPONENTS", "NETS"})
    driver = {}
    pins_on = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pins_on[(instance, pin)] = net
            if instance == "PIN":
                driver[net] = ("PIN", pin)
            elif library.master(design.components[instance].master).pins.get(pin) == "OUTPUT":
                driver[net] = (instance, pin)

    def root(net):
        for _ in range(200):
            instance, pin = driver.get(net, (None, None))
            if instance in (None, "PIN"):
                return pin
            master = design.components[instance].master
            if not re.match(r"^sg13g2_(buf|inv|s?lgcp)_", master):
                return None
            inputs = [p for p, d in library.master(master).pins.items() if d == "INPUT" and p in ("A", "CLK")]
            net = pins_on.get((instance, inputs[0])) if inputs else None
        return None

    picked = {}
    bank = None
    for name, component in design.components.items():
        master = library.master(component.master)
        if master.is_macro and bank is None and master.name.startswith("RM_IHPSG13_1P_512x64"):
            bank = name
        if "CLK" not in master.pins or master.is_macro or "lgcp" in master.name:
            continue
        net = pins_on.get((name, "CLK"))
        clock = root(net) if net else None
        if clock in ("clk", "smp_clk", "ring_clk") and clock not in picked:
            picked[clock] = name
    if len(picked) != 3 or bank is None:
        raise SystemExit(f"bad_inputs: found registers of {sorted(picked)} and bank {bank}")
    text = DefText(options.input)
    for clock, instance in sorted(picked.items()):
        net = move_connection(text, instance, "CLK")
        component = design.components[instance]
        chain(text, f"late_{clock}", "sg13g2_dlygate4sd1_1", 12, net, instance, "CLK", component.x, component.y)
        print(f"bad_inputs: 12 delay cells before {instance} on {clock}")
    net = move_connection(text, bank, "A_CLK")
    component = design.components[bank]
    chain(text, "late_bank", "sg13g2_dlygate4sd1_1", 8, net, bank, "A_CLK", component.x, component.y)
    print(f"bad_inputs: 8 delay cells before {bank} A_CLK")
    text.write(options.output)


def truncated(options):
    # Cut short inside COMPONENTS, as a disk-full write would leave it
    text = DefText(options.input)
    start, end = text.section("COMPONENTS")
    text.lines = text.lines[:start + (end - start) // 2]
    text.write(options.output)
    print("bad_inputs: DEF cut off inside COMPONENTS")


def netlist_cell(options):
    # One instance of an approved cell turned into the 4:1 mux
    with open(options.input) as handle:
        text = handle.read()
    match = re.search(r"^(\s*)sg13g2_nand2_1(\s+\S+\s*\()", text, re.M)
    if not match:
        raise SystemExit("bad_inputs: no sg13g2_nand2_1 instance")
    text = text[:match.start()] + match.group(1) + "sg13g2_mux4_1" + match.group(2) + text[match.end():]
    with open(options.output, "w") as handle:
        handle.write(text)
    print("bad_inputs: one sg13g2_nand2_1 made sg13g2_mux4_1")


def gds_change(options, change):
    import klayout.db as db
    layout = db.Layout()
    layout.read(options.input)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"bad_inputs: {len(tops)} top cells")
    change(db, layout, tops[0])
    layout.write(options.output)


def gds_cell(options):
    # A reference to an off-list latch in the top cell
    def change(db, layout, top):
        latch = layout.create_cell("sg13g2_dlhq_1")
        latch.shapes(layout.layer(189, 0)).insert(db.Box(0, 0, 4800, 3780))
        top.insert(db.CellInstArray(latch.cell_index(), db.Trans(0, 0)))
        print(f"bad_inputs: sg13g2_dlhq_1 placed in {top.name}")
    gds_change(options, change)


def gds_topmetal2(options):
    # One box on TopMetal2 (134/0) in the top cell
    def change(db, layout, top):
        top.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 2000, 2000))
        print(f"bad_inputs: one TopMetal2 box in {top.name}")
    gds_change(options, change)


KINDS = {"hold-area": hold_area, "hold-sram": hold_sram, "half-rows": half_rows, "pin-edge": pin_edge,
         "die-wide": die_wide, "supply-layer": supply_layer, "late-clocks": late_clocks, "truncated": truncated,
         "netlist-cell": netlist_cell, "gds-cell": gds_cell, "gds-topmetal2": gds_topmetal2}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=sorted(KINDS))
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pin", default="pk_valid")
    options = parser.parse_args()
    KINDS[options.kind](options)
    return 0


if __name__ == "__main__":
    sys.exit(main())
