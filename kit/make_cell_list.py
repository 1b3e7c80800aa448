#!/usr/bin/env python3
"""Write the approved standard-cell list for the restricted SG13G2 library."""

import argparse
import itertools
import os
import re
import sys

LIBRARY = "sg13g2_stdcell"
SLOW_CORNER = "sg13g2_stdcell_slow_1p08V_125C"
STACK_LIMIT = 4

# Name lists are printed as a cross-check only. The rules never read them.
EXPECTED = {
    "four-input gate": ["sg13g2_and4_1", "sg13g2_and4_2", "sg13g2_nand4_1",
                        "sg13g2_nor4_1", "sg13g2_nor4_2", "sg13g2_or4_1",
                        "sg13g2_or4_2"],
    "four-high stack": ["sg13g2_and4_1", "sg13g2_and4_2", "sg13g2_nand4_1",
                        "sg13g2_nor4_1", "sg13g2_nor4_2", "sg13g2_or4_1",
                        "sg13g2_or4_2"],
    "4:1 mux": ["sg13g2_mux4_1"],
    "latch": ["sg13g2_dlhq_1", "sg13g2_dlhr_1", "sg13g2_dlhrq_1",
              "sg13g2_dllr_1", "sg13g2_dllrq_1"],
    "tri-state": ["sg13g2_ebufn_2", "sg13g2_ebufn_4", "sg13g2_ebufn_8",
                  "sg13g2_einvn_2", "sg13g2_einvn_4", "sg13g2_einvn_8"],
    "bus holder": ["sg13g2_sighold"],
    "longest delay": ["sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"],
}
EXPECTED_ICG = ["sg13g2_lgcp_1", "sg13g2_slgcp_1"]


class KitError(Exception):
    pass


# Liberty reader

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.|\\\n)*"|[(){}:;,]|[^\s(){}:;,"]+',
                           re.S)


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token


def unquote(token):
    if token.startswith('"'):
        return token[1:-1].replace("\\\n", "")
    return token


def parse_liberty(path):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read()))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            if not stack:
                raise KitError(f"{path}: unbalanced braces")
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else None

        # simple attribute
        if following == ":":
            value_tokens = []
            index += 2
            while tokens[index] not in (";", "}"):
                value_tokens.append(unquote(tokens[index]))
                index += 1
            if tokens[index] == ";":
                index += 1
            stack[-1].attrs[name] = " ".join(value_tokens)
            continue

        # group or complex attribute
        if following == "(":
            args = []
            index += 2
            while tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(unquote(tokens[index]))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                stack[-1].attrs.setdefault(name, args)
            continue
        raise KitError(f"{path}: cannot parse near token {index} ({token!r})")
    if len(stack) != 1:
        raise KitError(f"{path}: unbalanced braces at end of file")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise KitError(f"{path}: expected one library group")
    return libraries[0]


def liberty_cell_names(path):
    with open(path) as handle:
        return set(re.findall(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', handle.read(), re.M))


# Liberty boolean functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise KitError(f"cannot parse function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    cursor = [0]

    def peek():
        return tokens[cursor[0]]

    def take():
        token = tokens[cursor[0]]
        cursor[0] += 1
        return token

    def starts_operand(token):
        return token is not None and (token in ("!", "(", "0", "1") or token[0].isalpha() or token[0] == "_")

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise KitError(f"unbalanced parenthesis in {text!r}")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token is not None and (token[0].isalpha() or token[0] == "_"):
            node = ("pin", token)
        else:
            raise KitError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if peek() is not None:
        raise KitError(f"trailing text in function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return not evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def truth_table(tree, inputs):
    rows = []
    for bits in itertools.product((False, True), repeat=len(inputs)):
        rows.append(evaluate(tree, dict(zip(inputs, bits))))
    return rows


# cell summary from Liberty

class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.group = group
        self.pins = {}
        for pin in group.find("pin"):
            for pin_name in pin.args:
                self.pins[pin_name] = pin
        self.inputs = sorted(name for name, pin in self.pins.items()
                             if pin.attrs.get("direction") == "input")
        self.outputs = sorted(name for name, pin in self.pins.items()
                              if pin.attrs.get("direction") == "output")
        self.inouts = sorted(name for name, pin in self.pins.items()
                             if pin.attrs.get("direction") == "inout")
        self.sequential = bool(group.find("ff") or group.find("latch") or group.find("statetable")
                               or group.find("ff_bank") or group.find("latch_bank"))

    def single_function(self):
        if self.sequential or len(self.outputs) != 1:
            return None
        text = self.pins[self.outputs[0]].attrs.get("function")
        if text is None:
            return None
        return parse_function(text)


# transistor netlist reader

class Circuit:
    def __init__(self, name, pins):
        self.name = name
        self.pins = pins
        self.transistors = []


def read_transistor_netlist(path):
    with open(path) as handle:
        raw_lines = handle.read().splitlines()
    lines = []
    for line in raw_lines:
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)
    circuits = {}
    current = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("*"):
            continue
        keyword = fields[0].lower()
        if keyword == ".subckt":
            current = Circuit(fields[1], fields[2:])
            circuits[current.name] = current
            continue
        if keyword == ".ends":
            current = None
            continue
        if current is None:
            continue
        if keyword[0] not in "xmd":
            raise KitError(f"{path}:{number}: unexpected line in {current.name}")
        positional = [field for field in fields[1:] if "=" not in field]
        model = positional[-1].lower()
        if "nmos" in model or "pmos" in model:
            if len(positional) != 5:
                raise KitError(f"{path}:{number}: transistor without four terminals")
            drain, gate, source, bulk = positional[:4]
            current.transistors.append(("n" if "nmos" in model else "p", drain, gate, source, bulk))
        elif "antenna" in model or "diode" in model:
            continue
        else:
            raise KitError(f"{path}:{number}: unknown device {model} in {current.name}")
    return circuits


def rails(circuit):
    grounds = {bulk for kind, _, _, _, bulk in circuit.transistors if kind == "n"}
    supplies = {bulk for kind, _, _, _, bulk in circuit.transistors if kind == "p"}
    if len(grounds) > 1 or len(supplies) > 1:
        raise KitError(f"{circuit.name}: more than one body net per device type")
    return (grounds.pop() if grounds else None), (supplies.pop() if supplies else None)


def stage_nodes(circuit):
    ground, supply = rails(circuit)
    gates = {gate for _, _, gate, _, _ in circuit.transistors}
    channel = {net for _, drain, _, source, _ in circuit.transistors for net in (drain, source)}
    signal_pins = set(circuit.pins) - {ground, supply}
    nodes = {net for net in channel - {ground, supply} if net in gates or net in signal_pins}
    return nodes, gates, signal_pins, ground, supply


def longest_series_path(circuit, kind):
    # Intermediate nodes must be plain diffusion nodes (no gate, no pin), so a
    # path that runs through a pass gate into another stage is not a stack.
    nodes, gates, signal_pins, ground, supply = stage_nodes(circuit)
    rail = ground if kind == "n" else supply
    neighbours = {}
    for device_kind, drain, _, source, _ in circuit.transistors:
        if device_kind != kind or drain == source:
            continue
        neighbours.setdefault(drain, []).append(source)
        neighbours.setdefault(source, []).append(drain)
    best = 0

    def walk(node, depth, visited):
        nonlocal best
        for other in neighbours.get(node, []):
            if other == rail:
                best = max(best, depth + 1)
            elif other in visited or other in (ground, supply):
                continue
            elif other in gates or other in signal_pins:
                continue
            else:
                walk(other, depth + 1, visited | {other})

    for start in nodes:
        walk(start, 0, {start})
    return best


def inverter_pairs(circuit):
    ground, supply = rails(circuit)
    pull_down = set()
    pull_up = set()
    for kind, drain, gate, source, _ in circuit.transistors:
        for out, rail_net in ((drain, source), (source, drain)):
            if kind == "n" and rail_net == ground:
                pull_down.add((gate, out))
            if kind == "p" and rail_net == supply:
                pull_up.add((gate, out))
    return pull_down & pull_up


# rules

def rule_four_input(cells):
    found = {}
    for cell in cells.values():
        tree = cell.single_function()
        if tree is None or len(cell.inputs) != 4 or cell.inouts:
            continue
        table = truth_table(tree, cell.inputs)
        conjunction = [all(bits) for bits in itertools.product((False, True), repeat=4)]
        disjunction = [any(bits) for bits in itertools.product((False, True), repeat=4)]
        shapes = {"AND": conjunction, "NAND": [not v for v in conjunction],
                  "OR": disjunction, "NOR": [not v for v in disjunction]}
        for label, reference in shapes.items():
            if table == reference:
                found[cell.name] = f"four-input gate ({label} of {', '.join(cell.inputs)})"
    return found


def rule_stack(cells, circuits):
    # Every cell is searched, not only the AND-OR gates, so the result also
    # confirms the four-input rule from the transistor netlist.
    found = {}
    heights = {}
    for name in cells:
        circuit = circuits[name]
        nmos = longest_series_path(circuit, "n")
        pmos = longest_series_path(circuit, "p")
        heights[name] = (nmos, pmos)
        if max(nmos, pmos) >= STACK_LIMIT:
            found[name] = f"four-high stack (NMOS {nmos}, PMOS {pmos} in series)"
    return found, heights


def rule_mux4(cells):
    found = {}
    for cell in cells.values():
        tree = cell.single_function()
        if tree is None or len(cell.inputs) != 6:
            continue
        for selects in itertools.combinations(cell.inputs, 2):
            data = [pin for pin in cell.inputs if pin not in selects]
            chosen = set()
            for select_bits in itertools.product((False, True), repeat=2):
                picked = None
                for candidate in data:
                    agrees = True
                    for data_bits in itertools.product((False, True), repeat=4):
                        values = dict(zip(selects, select_bits))
                        values.update(zip(data, data_bits))
                        if evaluate(tree, values) != values[candidate]:
                            agrees = False
                            break
                    if agrees:
                        picked = candidate
                        break
                if picked is None:
                    break
                chosen.add(picked)
            if len(chosen) == 4:
                found[cell.name] = f"4:1 mux (select {', '.join(selects)})"
                break
    return found


def rule_latch(cells):
    found = {}
    kept = []
    for cell in cells.values():
        if "clock_gating_integrated_cell" in cell.group.attrs:
            kept.append(cell.name)
            continue
        if cell.group.find("latch") or cell.group.find("latch_bank"):
            found[cell.name] = "latch"
    return found, sorted(kept)


def rule_tristate(cells):
    found = {}
    for cell in cells.values():
        enables = [pin.attrs["three_state"] for pin in cell.pins.values() if "three_state" in pin.attrs]
        if enables:
            found[cell.name] = f"tri-state output (enable {enables[0]})"
    return found


def rule_bus_holder(cells, circuits):
    found = {}
    for cell in cells.values():
        if cell.inputs or cell.outputs or len(cell.inouts) != 1:
            continue
        pin = cell.inouts[0]
        if "function" in cell.pins[pin].attrs:
            continue
        pairs = inverter_pairs(circuits[cell.name])
        loops = [middle for (source, middle) in pairs if source == pin and (middle, pin) in pairs]
        if loops:
            found[cell.name] = f"bus holder (keeper loop on {pin})"
    return found


def table_middle(group, kind):
    tables = group.find(kind)
    if len(tables) != 1:
        raise KitError(f"no single {kind} table")
    rows = [[float(value) for value in row.split(",")] for row in tables[0].attrs["values"]]
    index_1 = [float(value) for value in tables[0].attrs["index_1"][0].split(",")]
    index_2 = [float(value) for value in tables[0].attrs["index_2"][0].split(",")]
    middle_1 = len(index_1) // 2
    middle_2 = len(index_2) // 2
    return rows[middle_1][middle_2], index_1[middle_1], index_2[middle_2]


def rule_delay(cells, circuits):
    # A buffer needs two stages. A non-inverting single-input cell with more
    # stages is a delay cell, however the kit names it.
    delays = {}
    for cell in cells.values():
        tree = cell.single_function()
        if tree is None or len(cell.inputs) != 1 or cell.inouts:
            continue
        if tree != ("pin", cell.inputs[0]):
            continue
        nodes = stage_nodes(circuits[cell.name])[0]
        if len(nodes) <= 2:
            continue
        arcs = [timing for timing in cell.pins[cell.outputs[0]].find("timing")
                if timing.attrs.get("related_pin") == cell.inputs[0]]
        if len(arcs) != 1:
            raise KitError(f"{cell.name}: expected one timing arc from {cell.inputs[0]}")
        rise, slew, load = table_middle(arcs[0], "cell_rise")
        fall, _, _ = table_middle(arcs[0], "cell_fall")
        delays[cell.name] = (rise, fall, slew, load, len(nodes))
    ranked = sorted(delays, key=lambda name: (delays[name][0] + delays[name][1]) / 2, reverse=True)
    found = {}
    for name in ranked[:2]:
        rise, fall, slew, load, _ = delays[name]
        found[name] = (f"longest delay ({(rise + fall) / 2:.3f} ns mean of rise {rise:.3f} and fall "
                       f"{fall:.3f} at {slew} ns slew, {load} pF)")
    return found, delays


# cross-check

def cross_check(label, found, expected):
    extra = sorted(set(found) - set(expected))
    missing = sorted(set(expected) - set(found))
    if not extra and not missing:
        return f"  name cross-check: matches ({len(expected)} cells)"
    return f"  name cross-check: DIFFERS (not expected {extra}, expected but not found {missing})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--pdk", default="ihp-sg13g2")
    parser.add_argument("--out-dir", default=os.path.dirname(os.path.abspath(__file__)))
    options = parser.parse_args()

    # kit files
    reference = os.path.join(options.pdk_root, options.pdk, "libs.ref", LIBRARY)
    liberty_dir = os.path.join(reference, "lib")
    slow_path = os.path.join(liberty_dir, SLOW_CORNER + ".lib")
    netlist_path = os.path.join(reference, "spice", LIBRARY + ".spice")
    if not os.path.isfile(netlist_path):
        netlist_path = os.path.join(reference, "cdl", LIBRARY + ".cdl")
    for path in (slow_path, netlist_path):
        if not os.path.isfile(path):
            raise KitError(f"missing kit file {path}")
    corner_paths = sorted(os.path.join(liberty_dir, name) for name in os.listdir(liberty_dir)
                          if name.endswith(".lib"))
    print(f"Liberty: {slow_path}")
    print(f"netlist: {netlist_path}")

    library = parse_liberty(slow_path)
    cells = {group.args[0]: Cell(group) for group in library.find("cell")}
    circuits = read_transistor_netlist(netlist_path)
    if not cells:
        raise KitError(f"{slow_path}: no cells")

    # same cell set in every view
    for path in corner_paths:
        names = liberty_cell_names(path)
        if names != set(cells):
            raise KitError(f"{path}: cell set differs from {slow_path}")
    missing_circuits = sorted(set(cells) - set(circuits))
    if missing_circuits:
        raise KitError(f"no transistor netlist for {missing_circuits}")
    print(f"{len(cells)} cells in {len(corner_paths)} Liberty corners and the transistor netlist")

    # apply rules
    removed = {}
    results = []

    four_input = rule_four_input(cells)
    results.append(("four-input gate", four_input))

    stack, heights = rule_stack(cells, circuits)
    results.append(("four-high stack", stack))

    results.append(("4:1 mux", rule_mux4(cells)))

    latches, clock_gates = rule_latch(cells)
    results.append(("latch", latches))

    results.append(("tri-state", rule_tristate(cells)))
    results.append(("bus holder", rule_bus_holder(cells, circuits)))

    delay_found, delays = rule_delay(cells, circuits)
    results.append(("longest delay", delay_found))

    failed = False
    for label, found in results:
        print(f"rule {label}: {len(found)} cells")
        for name in sorted(found):
            print(f"  {name}: {found[name]}")
            removed.setdefault(name, []).append(found[name])
        print(cross_check(label, found, EXPECTED[label]))
        if not found:
            print(f"ERROR: rule {label} matched no cell, so the kit reader is suspect", file=sys.stderr)
            failed = True

    # stack report
    compound = []
    for cell in cells.values():
        tree = cell.single_function()
        if tree is None:
            continue
        text = cell.pins[cell.outputs[0]].attrs["function"]
        if re.search(r"[*&]", text) and re.search(r"[+|]", text):
            compound.append(cell.name)
    tallest = max(compound, key=lambda name: max(heights[name]), default=None)
    if tallest:
        print(f"tallest stack in a compound (AND-OR) gate: {tallest} NMOS {heights[tallest][0]}, "
              f"PMOS {heights[tallest][1]}")
    sequential_heights = [max(heights[name]) for name, cell in cells.items() if cell.sequential]
    print(f"tallest stack in a sequential cell: {max(sequential_heights)}")

    # clock gates and delay cells
    print(f"clock gates kept: {' '.join(clock_gates)}")
    print(cross_check("clock gate", clock_gates, EXPECTED_ICG))
    if not clock_gates:
        print("ERROR: no integrated clock gate found", file=sys.stderr)
        failed = True
    print("delay cells, A to X at the middle table entry of the slow corner:")
    for name in sorted(delays, key=lambda item: delays[item][0] + delays[item][1]):
        rise, fall, slew, load, stages = delays[name]
        state = "removed" if name in delay_found else "kept"
        print(f"  {name}: rise {rise:.3f} ns, fall {fall:.3f} ns, mean {(rise + fall) / 2:.3f} ns, "
              f"{stages} stages, {state}")
    if len(delays) - len(delay_found) < 1:
        print("ERROR: no delay cell left for hold fixing", file=sys.stderr)
        failed = True

    if failed:
        return 1

    # write lists
    approved = sorted(set(cells) - set(removed))
    header = f"# Generated by kit/make_cell_list.py from {LIBRARY} in {options.pdk}. Do not edit."
    os.makedirs(options.out_dir, exist_ok=True)
    with open(os.path.join(options.out_dir, "approved_cells.txt"), "w") as handle:
        handle.write(header + "\n")
        for name in approved:
            handle.write(name + "\n")
    with open(os.path.join(options.out_dir, "removed_cells.txt"), "w") as handle:
        handle.write(header + "\n")
        width = max(len(name) for name in removed)
        for name in sorted(removed):
            handle.write(f"{name:{width}}  {', '.join(removed[name])}\n")
    with open(os.path.join(options.out_dir, "dont_use.txt"), "w") as handle:
        handle.write(header + "\n")
        handle.write(" ".join(sorted(removed)) + "\n")
    print(f"{len(approved)} approved, {len(removed)} removed, lists in {options.out_dir}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KitError, OSError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
