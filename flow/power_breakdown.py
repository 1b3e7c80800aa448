#!/usr/bin/env python3
"""Power of the routed acq by unit, lane register group, bank and class, with the lanes' enable rates."""

import argparse
import collections
import csv
import re
import sys

# Lane register groups of acq_lane, by register or clock gate name
LANE_GROUPS = [
    ("wiped samples", "gated", ["wiped_i", "wiped_q", "u_wiped_gate"]),
    ("adder tree", "every cycle", ["group_sum", "part_sum", "negative_sum"]),
    ("correlation", "every cycle", ["corr", "corr_negated", "corr_held", "corr_negated_held"]),
    ("bank read register, E2", "every cycle", ["word_read"]),
    ("coherent sums, E3", "every cycle", ["e3_i", "e3_q", "e3_abs_i", "e3_abs_q", "e3_n"]),
    ("magnitude and sums, E4", "every cycle", ["e4_i", "e4_q", "e4_magnitude", "e4_n"]),
    ("bank write data, E5", "enable mux", ["bank_din"]),
    ("bank address and controls", "enable mux",
     ["bank_addr", "bank_men", "bank_ren", "bank_wen", "read_hyp", "write_hyp"]),
    ("carrier NCO", "enable mux", ["carrier_low", "carrier_high", "carrier_carry"]),
    ("sample intake and block sums", "enable mux",
     ["s1_i", "s1_q", "s1_valid", "s1_last", "s2_valid", "block_sum_i", "block_sum_q", "sample_count",
      "block_first", "block_dump", "block_final"]),
    ("code window", "gated", ["window", "u_window_gate"]),
    ("code words", "enable mux", ["word_now", "word_next", "now_valid", "next_valid"]),
    ("code pointer and requests", "enable mux",
     ["chip", "sub", "fill_count", "fetch_addr", "rq_addr", "rq_tag", "ack_tag", "stale"]),
    ("block phase", "enable mux", ["block_phase", "phase_excess", "compared"]),
    ("configuration", "gated", ["freq", "start_phase", "u_freq_gate", "u_phase_gate", "beidou", "galileo"]),
    ("lane control", "every cycle", ["state", "sweep_count", "stage_valid", "ready", "sat", "nc_valid"]),
    ("bank", "macro", ["u_bank"]),
]
GROUP_OF = {name: group for group, _, names in LANE_GROUPS for name in names}

# Load enable and the condition under which the loaded value is used, as tb/enable_counts.sv names them
GROUP_ENABLES = {
    "wiped samples": ("wiped_gate", "wiped_gate"),
    "adder tree": (None, "tree_busy"),
    "correlation": (None, "tree_busy"),
    "bank read register, E2": (None, "read_data_valid"),
    "coherent sums, E3": (None, "e3_valid"),
    "magnitude and sums, E4": (None, "e4_valid"),
    "bank write data, E5": ("bank_din_load", "bank_din_load"),
    "bank address and controls": ("bank_addr_load", "bank_addr_load"),
    "carrier NCO": ("carrier_low_load", "carrier_low_load"),
    "sample intake and block sums": ("block_sum_load", "block_sum_load"),
    "code window": ("window_gate", "window_gate"),
    "code words": ("code_word_load", "code_word_load"),
    "code pointer and requests": ("code_pointer_load", "code_pointer_load"),
    "block phase": ("block_phase_load", "block_phase_load"),
    "configuration": ("freq_gate", "freq_gate"),
    "lane control": (None, "sweep"),
}

UNITS = [
    ("lanes", "lanes (12, logic and banks)"),
    ("smp_front", "sample front end"),
    ("code_feed", "code feed and code RAM"),
    ("sorter", "sorter and report"),
    ("ring_node", "ring node"),
    ("cfg_seq", "configuration and sequencer"),
    ("top", "top level (broadcast stages, reset synchronizers and flags)"),
    ("clock_tree", "clock trees"),
    ("reset_tree", "reset trees"),
    ("inserted", "repair, hold and port buffers, antenna diodes"),
    ("scan", "scan (scan enable and chain buffers)"),
    ("unattributed", "unattributed"),
]
UNIT_PREFIXES = [
    ("u_smp_front.", "smp_front"), ("u_code_feed.", "code_feed"), ("u_sorter.", "sorter"), ("u_report.", "sorter"),
    ("u_ring_node.", "ring_node"), ("u_cfg.", "cfg_seq"), ("u_seq.", "cfg_seq"),
    ("g_column[", "top"), ("g_lane_path[", "top"), ("u_sat_stage.", "top"),
    ("u_core_reset.", "top"), ("u_smp_reset.", "top"), ("u_ring_reset.", "top"),
    ("u_core_smp_flag.", "top"), ("u_core_ring_flag.", "top"), ("u_ring_core_flag.", "top"),
    ("u_ring_smp_flag.", "top"),
]
# Cells that the layout adds, by name
INSERTED_KINDS = [
    (re.compile(r"^(clkbuf_|clock_tap_|clock_buffer_)"), "clock_tree", "clock tree"),
    (re.compile(r"^reset_u_"), "reset_tree", "reset tree"),
    (re.compile(r"^scan_out_buffer"), "scan", "scan port buffer"),
    (re.compile(r"^(rebuffer|fanout|load_slew|max_cap)\d"), "inserted", "repair buffer"),
    (re.compile(r"^hold\d"), "inserted", "hold cell"),
    (re.compile(r"^(input|output)\d"), "inserted", "port buffer"),
    (re.compile(r"^ANTENNA"), "inserted", "antenna diode"),
]
SYNTHESIZED = re.compile(r"^(_\d+_|remap\d+)$")
LANE_NAME = re.compile(r"^g_column\[\d+\]\.g_lane\[(\d+)\]\.u_lane\.([A-Za-z_][A-Za-z0-9_]*)(\.u_sram(_\d+)?)?")

PORT_OWNERS = [
    (re.compile(r"^pk_"), ("sorter", None, None)),
    (re.compile(r"^ring_(in|out)"), ("ring_node", None, None)),
    (re.compile(r"^smp_(valid|i|q)"), ("smp_front", None, None)),
    (re.compile(r"^(scan_|test_mode)"), ("scan", None, None)),
    (re.compile(r"^(rst_n|smp_rst_n|ring_rst_n)$"), ("reset_tree", None, None)),
    (re.compile(r"^(clk|smp_clk|ring_clk)$"), ("clock_tree", None, None)),
]
CLASSES = ["sequential", "macro", "clock", "combinational"]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="per-instance power from flow/power_breakdown.tcl")
    parser.add_argument("--still", required=True, help="flip-flop power with the clock pin held still")
    parser.add_argument("--nets", required=True, help="nets with driver and loads from flow/power_breakdown.tcl")
    parser.add_argument("--log", required=True, help="log of flow/power_breakdown.tcl, for its power groups")
    parser.add_argument("--activity", required=True, help="the sign-off's pin activity (activity.tcl)")
    parser.add_argument("--activity-log", required=True, help="the sign-off's log of the activity run")
    parser.add_argument("--enables", required=True, help="log of the RTL run with tb/enable_counts.sv")
    parser.add_argument("--reference", required=True, help="the sign-off's per-instance power (instances.tsv)")
    parser.add_argument("--output", required=True, help="tables, as reStructuredText")
    return parser.parse_args()


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_instances(path):
    instances = {}
    with open(path) as file:
        reader = csv.DictReader(file, delimiter="\t")
        for row in reader:
            power = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w")]
            if row["macro"] == "1":
                kind = "macro"
            elif row["clock"] == "1":
                kind = "clock"
            elif row["register"] == "1":
                kind = "sequential"
            else:
                kind = "combinational"
            instances[row["instance"]] = {"cell": row["cell"], "class": kind, "power": power}
    if not instances:
        fail(f"no instance in {path}")
    return instances


def read_reference(path):
    power = {}
    with open(path) as file:
        reader = csv.DictReader(file, delimiter="\t")
        for row in reader:
            power[row["instance"]] = sum(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")) * 1e3
    if not power:
        fail(f"no instance in {path}")
    return power


def read_nets(path):
    loads_of = collections.defaultdict(list)
    drivers_of = collections.defaultdict(list)
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}: line not understood: {line.strip()}")
            drivers = fields[1].split()
            loads = fields[2].split()
            for driver in drivers:
                if "/" in driver:
                    loads_of[driver.rsplit("/", 1)[0]].extend(loads)
            for load in loads:
                if "/" in load:
                    drivers_of[load.rsplit("/", 1)[0]].extend(drivers)
    return loads_of, drivers_of


def read_tool_groups(path):
    groups = {}
    number = r"\s+([0-9.]+e[-+][0-9]+)"
    pattern = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)" + number * 4)
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                groups[match.group(1).lower()] = float(match.group(5)) * 1e3
    if "total" not in groups:
        fail(f"{path}: no power report")
    return groups


def read_figures(path):
    figures = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^FIGURE (\S+) (\S+)", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    for name in ("search_start_ns", "search_end_ns"):
        if name not in figures:
            fail(f"{path}: no FIGURE {name}")
    return figures


def read_enables(path):
    counts = collections.defaultdict(dict)
    cycles = {}
    with open(path) as file:
        text = file.read()
    if "BENCH PASS" not in text:
        fail(f"{path}: the workload run did not pass")
    for match in re.finditer(r"^ENABLE lane (\d+) cycles (\d+) (\S+) (\d+)$", text, re.M):
        lane = int(match.group(1))
        cycles[lane] = int(match.group(2))
        counts[lane][match.group(3)] = int(match.group(4))
    if len(counts) != 12:
        fail(f"{path}: enable counts of {len(counts)} lanes, expected 12")
    return counts, cycles


def read_duties(path, pins):
    duties = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                if name in pins:
                    duties[name] = float(match.group(3))
    missing = pins - set(duties)
    if missing:
        fail(f"{path}: no activity for {sorted(missing)[:3]}")
    return duties


def named_owner(name):
    """Unit, lane and group of an instance that keeps its RTL name, else None."""
    match = LANE_NAME.match(name)
    if match:
        base = match.group(2)
        if base not in GROUP_OF:
            fail(f"lane register {name} is in no group")
        return ("lanes", int(match.group(1)), GROUP_OF[base])
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return (unit, None, None)
    return None


class Attribution:
    """Share of each synthesized or inserted cell by the registers, macros and ports that it feeds."""

    def __init__(self, instances, loads_of, drivers_of):
        self.instances = instances
        self.loads_of = loads_of
        self.drivers_of = drivers_of
        self.forward_memo = {}
        self.backward_memo = {}

    def pin_owner(self, pin):
        if "/" not in pin:
            for pattern, owner in PORT_OWNERS:
                if pattern.match(pin):
                    return owner
            fail(f"port {pin} has no owner")
        name, terminal = pin.rsplit("/", 1)
        instance = self.instances.get(name)
        if instance is None:
            return ("unattributed", None, None)
        if instance["class"] in ("sequential", "macro") or instance["cell"].startswith("sg13g2_slgcp"):
            if terminal in ("SCD", "SCE"):
                return ("scan", None, None)
            if terminal == "RESET_B":
                return ("reset_tree", None, None)
            owner = named_owner(name)
            if owner is None:
                fail(f"register or macro {name} is in no unit")
            return owner
        return None

    def _walk(self, start, neighbours, memo):
        stack = [(start, False)]
        on_stack = set()
        while stack:
            name, expanded = stack.pop()
            if name in memo:
                continue
            if not expanded:
                on_stack.add(name)
                stack.append((name, True))
                for pin in neighbours(name):
                    if self.pin_owner(pin) is None:
                        child = pin.rsplit("/", 1)[0]
                        if child not in memo and child not in on_stack:
                            stack.append((child, False))
                continue
            shares = collections.Counter()
            counted = 0
            for pin in neighbours(name):
                owner = self.pin_owner(pin)
                if owner is not None:
                    shares[owner] += 1.0
                    counted += 1
                    continue
                child = memo.get(pin.rsplit("/", 1)[0])
                if child:
                    for key, value in child.items():
                        shares[key] += value
                    counted += 1
            memo[name] = {key: value / counted for key, value in shares.items()} if counted else {}
            on_stack.discard(name)
        return memo[start]

    def forward(self, name):
        return self._walk(name, lambda cell: self.loads_of.get(cell, []), self.forward_memo)

    def backward(self, name):
        return self._walk(name, lambda cell: self.drivers_of.get(cell, []), self.backward_memo)

    def shares(self, name):
        return self.forward(name) or self.backward(name) or {("unattributed", None, None): 1.0}


def main():
    arguments = parse_arguments()
    instances = read_instances(arguments.instances)
    loads_of, drivers_of = read_nets(arguments.nets)
    tool_groups = read_tool_groups(arguments.log)
    reference = read_reference(arguments.reference)
    still = read_reference(arguments.still)
    window = read_figures(arguments.activity_log)
    rtl_window = read_figures(arguments.enables)
    enables, lane_cycles = read_enables(arguments.enables)
    if [window[key] for key in ("search_start_ns", "search_end_ns")] != \
            [rtl_window[key] for key in ("search_start_ns", "search_end_ns")]:
        fail("the RTL run's window differs from the sign-off's activity run")
    attribution = Attribution(instances, loads_of, drivers_of)

    # Unit, lane and group of every instance, as shares
    zero = lambda: [0.0, 0.0, 0.0]
    by_unit = collections.defaultdict(zero)
    by_unit_reference = collections.defaultdict(float)
    by_unit_cells = collections.Counter()
    by_group = collections.defaultdict(lambda: collections.defaultdict(zero))
    by_group_reference = collections.defaultdict(float)
    by_group_clock_pins = collections.defaultdict(float)
    by_unit_clock_pins = collections.defaultdict(float)
    by_lane = collections.defaultdict(zero)
    by_class = collections.defaultdict(zero)
    by_class_reference = collections.defaultdict(float)
    by_kind = collections.defaultdict(zero)
    kind_cells = collections.Counter()
    clock_share = collections.defaultdict(float)
    served = collections.defaultdict(float)
    difference_by_cell = collections.defaultdict(float)
    flops = collections.Counter()
    banks = {}
    code_ram = None

    fill_cells = 0
    for name, instance in instances.items():
        power = instance["power"]
        kind = instance["class"]
        if name.startswith("FILLER_"):
            if any(power):
                fail(f"fill cell {name} draws power")
            fill_cells += 1
            continue
        for index in range(3):
            by_class[kind][index] += power[index]
        if name not in reference:
            fail(f"{name} is not in the sign-off's instances")
        by_class_reference[kind] += reference[name]
        difference_by_cell[instance["cell"]] += reference[name] - sum(power)

        owner = named_owner(name)
        inserted = None
        if owner is None:
            for pattern, unit, label in INSERTED_KINDS:
                if pattern.match(name):
                    inserted = label
                    owner = (unit, None, None)
                    break
        if owner is None and not SYNTHESIZED.match(name):
            fail(f"instance {name} is neither named by the RTL nor by a known layout step")

        if inserted is not None:
            # Clock power is also given out to the registers that each tree cell clocks
            if owner[0] == "clock_tree":
                for key, share in attribution.forward(name).items():
                    clock_share[key] += sum(power) * share
            elif owner[0] == "inserted":
                shares = attribution.forward(name)
                if shares and shares.get(("scan", None, None), 0.0) > 0.999:
                    owner = ("scan", None, None)
                    inserted = "scan " + inserted
                else:
                    for key, share in shares.items():
                        served[key[0]] += sum(power) * share
            by_kind[inserted] = [total + value for total, value in zip(by_kind[inserted], power)]
            kind_cells[inserted] += 1
            shares = {owner: 1.0}
        elif owner is not None:
            shares = {owner: 1.0}
            if kind == "sequential":
                if name not in still:
                    fail(f"flip-flop {name} has no power with its clock still")
                clock_pins = sum(power) - still[name]
                by_unit_clock_pins[owner[0]] += clock_pins
                if owner[0] == "lanes":
                    flops[owner[2]] += 1
                    by_group_clock_pins[owner[2]] += clock_pins
            if kind == "macro" and owner[0] == "lanes":
                banks[owner[1]] = (name, power)
            elif kind == "macro":
                code_ram = (name, power)
        else:
            shares = attribution.shares(name)

        for (unit, lane, group), share in shares.items():
            for index in range(3):
                by_unit[unit][index] += power[index] * share
            by_unit_reference[unit] += reference[name] * share
            by_unit_cells[unit] += share
            if unit == "lanes":
                slot = kind if kind in ("sequential", "clock", "macro") else "combinational"
                entry = by_group[group][slot]
                for index in range(3):
                    entry[index] += power[index] * share
                for index in range(3):
                    by_lane[lane][index] += power[index] * share
                by_group_reference[group] += reference[name] * share

    total = sum(sum(value) for value in by_class.values())
    reference_total = sum(reference.values())
    lines = []
    out = lines.append

    def table(header, rows):
        columns = list(zip(*([header] + rows)))
        widths = [max(len(str(cell)) for cell in column) for column in columns]
        rule = "  ".join("=" * width for width in widths)
        out(rule)
        out("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
        out(rule)
        for row in rows:
            out("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        out(rule)
        out("")

    mw = lambda value: f"{value:.2f}"
    percent = lambda value, whole: f"{100.0 * value / whole:.1f}%" if whole else "-"

    # Reconciliation of the instance sum with the tool's own groups and with the sign-off
    out("Totals")
    out("")
    rows = []
    for kind in CLASSES:
        value = sum(by_class[kind])
        rows.append([kind, mw(by_class[kind][0]), mw(by_class[kind][1]), mw(by_class[kind][2]), mw(value),
                     mw(tool_groups.get(kind, 0.0)), mw(by_class_reference[kind]),
                     mw(by_class_reference[kind] - value)])
    rows.append(["total", mw(sum(v[0] for v in by_class.values())), mw(sum(v[1] for v in by_class.values())),
                 mw(sum(v[2] for v in by_class.values())), mw(total), mw(tool_groups["total"]),
                 mw(reference_total), mw(reference_total - total)])
    table(["class", "internal", "switching", "leakage", "total mW", "tool groups", "sign-off", "difference"], rows)
    for kind in CLASSES:
        if abs(sum(by_class[kind]) - tool_groups.get(kind, 0.0)) > 0.01:
            fail(f"{kind}: instances give {sum(by_class[kind]):.3f} mW, the tool's group {tool_groups[kind]:.3f}")
    out("Difference to the sign-off by cell, mW")
    out("")
    rows = [[cell, mw(value)] for cell, value in sorted(difference_by_cell.items(), key=lambda item: -abs(item[1]))
            if abs(value) >= 0.01]
    table(["cell", "sign-off minus this run"], rows)

    out("By unit")
    out("")
    rows = []
    for unit, label in UNITS:
        if unit not in by_unit and unit != "unattributed":
            fail(f"no power in unit {label}")
        if unit not in by_unit:
            continue
        value = by_unit[unit]
        rows.append([label, f"{by_unit_cells[unit]:.0f}", mw(value[0]), mw(value[1]), mw(value[2]), mw(sum(value)),
                     percent(sum(value), total), mw(by_unit_clock_pins[unit]), mw(by_unit_reference[unit])])
    table(["unit", "cells", "internal", "switching", "leakage", "total mW", "share", "flop clock pins",
           "sign-off mW"], rows)
    attributed = sum(sum(value) for value in by_unit.values())
    if abs(attributed - total) > 0.01:
        fail(f"units add up to {attributed:.3f} mW of {total:.3f}")

    out("Inserted cells by kind")
    out("")
    rows = [[kind, kind_cells[kind], mw(value[0]), mw(value[1]), mw(value[2]), mw(sum(value))]
            for kind, value in sorted(by_kind.items(), key=lambda item: -sum(item[1]))]
    table(["kind", "cells", "internal", "switching", "leakage", "total mW"], rows)
    out("Repair, hold and port buffers by the unit that they serve, mW")
    out("")
    rows = [[dict(UNITS).get(unit, unit), mw(value)] for unit, value in sorted(served.items(), key=lambda item: -item[1])]
    table(["unit", "buffers mW"], rows)

    # Lane register groups over all twelve lanes
    lanes_total = sum(by_unit["lanes"])
    out("Lane register groups, all 12 lanes")
    out("")
    rows = []
    for group, clocking, _ in LANE_GROUPS:
        entry = by_group[group]
        value = sum(sum(part) for part in entry.values())
        load, useful = GROUP_ENABLES.get(group, (None, None))
        cycles = sum(lane_cycles.values())
        rate = lambda signal: f"{sum(enables[lane][signal] for lane in enables) / cycles:.3f}" if signal else "1"
        clock_tree = sum(share for key, share in clock_share.items() if key[0] == "lanes" and key[2] == group)
        rows.append([group, flops[group] // 12, clocking, mw(sum(entry["sequential"])),
                     mw(sum(entry["combinational"])), mw(sum(entry["clock"]) + sum(entry["macro"])), mw(value),
                     percent(value, lanes_total), mw(by_group_clock_pins[group]), mw(clock_tree),
                     mw(by_group_reference[group]),
                     rate(load) if group != "bank" else "-", rate(useful) if group != "bank" else "-"])
    table(["group", "flops", "clocking", "registers", "logic", "gate or macro", "total mW", "share", "clock pins",
           "clock tree", "sign-off", "load enable", "used"], rows)

    out("Lanes")
    out("")
    rows = [[lane, mw(by_lane[lane][0]), mw(by_lane[lane][1]), mw(by_lane[lane][2]), mw(sum(by_lane[lane]))]
            for lane in sorted(by_lane)]
    table(["lane", "internal", "switching", "leakage", "total mW"], rows)

    # Banks, with the gate-level duty of their pins as a check of the RTL counts
    if code_ram is None or len(banks) != 12:
        fail(f"{len(banks)} banks and {'no' if code_ram is None else 'a'} code RAM found")
    pins = set()
    for name, _ in list(banks.values()) + [code_ram]:
        pins.update(f"{name}.{pin}" for pin in ("A_MEN", "A_REN", "A_WEN"))
    duties = read_duties(arguments.activity, pins)
    out("Banks")
    out("")
    rows = []
    for lane in sorted(banks):
        name, power = banks[lane]
        cycles = lane_cycles[lane]
        counts = enables[lane]
        rows.append([lane, mw(power[0]), mw(power[1]), mw(power[2]), mw(sum(power)),
                     f"{counts['bank_select'] / cycles:.3f}", f"{counts['bank_read'] / cycles:.3f}",
                     f"{counts['bank_write'] / cycles:.3f}",
                     f"{duties[name + '.A_MEN']:.3f}", f"{duties[name + '.A_REN']:.3f}",
                     f"{duties[name + '.A_WEN']:.3f}"])
    name, power = code_ram
    rows.append(["code RAM", mw(power[0]), mw(power[1]), mw(power[2]), mw(sum(power)), "-", "-", "-",
                 f"{duties[name + '.A_MEN']:.3f}", f"{duties[name + '.A_REN']:.3f}",
                 f"{duties[name + '.A_WEN']:.3f}"])
    table(["lane", "internal", "switching", "leakage", "total mW", "select", "read", "write", "A_MEN high",
           "A_REN high", "A_WEN high"], rows)

    out("Clock tree power given out by the registers that it clocks, mW (estimate)")
    out("")
    by_clocked_unit = collections.defaultdict(float)
    for (unit, _, _), value in clock_share.items():
        by_clocked_unit[unit] += value
    rows = [[dict(UNITS).get(unit, unit), mw(value)] for unit, value in
            sorted(by_clocked_unit.items(), key=lambda item: -item[1])]
    table(["clocked unit", "clock tree mW"], rows)

    out(f"{fill_cells} fill cells, without power, are left out of the counts.")
    out("")
    out(f"Window {window['search_start_ns']:.0f} to {window['search_end_ns']:.0f} ns in the sign-off's activity run,"
        f" {rtl_window['search_start_ns']:.0f} to {rtl_window['search_end_ns']:.0f} ns in the RTL run,"
        f" {min(lane_cycles.values())} to {max(lane_cycles.values())} core cycles counted in each lane.")

    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
