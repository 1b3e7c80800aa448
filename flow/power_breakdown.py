#!/usr/bin/env python3
"""Power of the routed acq by unit, register group, bank and class, with the enable rates of the groups."""

import argparse
import collections
import csv
import re
import sys

# Lane register groups of acq_lane: clocking without gates, each register or clock gate with the
# count of the gate that the plan puts in front of it (None for the free clock), and the condition
# under which the loaded value is used where it differs from the load
LANE_GROUPS = [
    ("wiped samples", "enable mux", {"wiped_i": "wiped_gate", "wiped_q": "wiped_gate"}, None),
    ("adder tree", "every cycle",
     {"group_sum": "tree_first_gate", "part_sum": "tree_second_gate", "negative_sum": "negative_gate"}, "tree_busy"),
    ("correlation", "every cycle",
     {"corr": "corr_gate", "corr_negated": "corr_gate", "corr_held": "held_gate", "corr_negated_held": "held_gate"},
     "tree_busy"),
    ("bank read register, E2", "every cycle", {"word_read": "e2_gate"}, "read_data_valid"),
    ("coherent sums, E3", "every cycle",
     {name: "e3_gate" for name in ("e3_i", "e3_q", "e3_abs_i", "e3_abs_q", "e3_n")}, "e3_valid"),
    ("magnitude and sums, E4", "every cycle",
     {name: "e4_gate" for name in ("e4_i", "e4_q", "e4_magnitude", "e4_n")}, "e4_valid"),
    ("bank write data, E5", "enable mux", {"bank_din": "e5_gate"}, None),
    ("bank address and controls", "enable mux",
     {"bank_addr": "address_gate", "read_hyp": "read_count_gate", "write_hyp": "write_count_gate",
      "bank_men": None, "bank_ren": None, "bank_wen": None}, None),
    ("carrier NCO", "enable mux",
     {"carrier_low": "carrier_low_gate", "carrier_carry": "carrier_low_gate", "carrier_high": "carrier_high_gate"},
     None),
    ("sample intake and block sums", "enable mux",
     {"s1_i": "intake_gate", "s1_q": "intake_gate", "sample_count": "intake_gate",
      "block_first": "block_gate", "block_dump": "block_gate", "block_final": "block_gate",
      "block_sum_i": "block_sum_gate", "block_sum_q": "block_sum_gate",
      "s1_valid": None, "s1_last": None, "s2_valid": None}, None),
    ("code window", "enable mux", {"window": "window_gate"}, None),
    ("code words", "enable mux",
     {"word_now": "word_now_gate", "word_next": "word_next_gate", "now_valid": None, "next_valid": None}, None),
    ("code pointer and requests", "enable mux",
     {"chip": "chip_gate", "sub": "sub_gate", "fill_count": "fill_gate", "fetch_addr": "fetch_gate",
      "rq_addr": "request_gate", "rq_tag": "request_gate", "ack_tag": None, "stale": None}, None),
    ("block phase", "enable mux",
     {"block_phase": "block_phase_gate", "phase_excess": "excess_gate", "compared": None}, None),
    ("configuration", "enable mux",
     {"freq": "freq_gate", "start_phase": "phase_gate", "beidou": None, "galileo": None}, None),
    ("lane control", "every cycle",
     {name: None for name in ("state", "sweep_count", "stage_valid", "ready", "sat", "nc_valid")}, "sweep"),
    ("bank", "macro", {"u_bank": None}, None),
]
LANE_PLACES = {name: (group, gate) for group, _, registers, _ in LANE_GROUPS for name, gate in registers.items()}
LANE_PLACES.update({"u_" + gate: (group, None) for group, _, registers, _ in LANE_GROUPS
                    for gate in registers.values() if gate is not None})

# Sorter and report, by register or clock gate name. The lane lists are counted by lane.
SORTER_GROUPS = [
    ("lane lists", "enable mux"),
    ("peak list", "enable mux"),
    ("noise sum", "every cycle"),
    ("merge control", "enable mux"),
    ("report output", "enable mux"),
    ("report word select", "enable mux"),
]
SORTER_PLACES = {
    "list_value": ("lane lists", "list_gate"), "list_hyp": ("lane lists", "list_gate"),
    "list_valid": ("lane lists", "list_gate"), "u_list_gate": ("lane lists", None),
    "top_value": ("peak list", "peak_gate"), "top_lane": ("peak list", "peak_gate"),
    "top_hyp": ("peak list", "peak_gate"), "top_valid": ("peak list", "peak_gate"), "u_peak_gate": ("peak list", None),
    "triple_sum": ("noise sum", "noise_gate"), "round_sum": ("noise sum", "noise_gate"),
    "noise_carry": ("noise sum", "noise_gate"), "noise": ("noise sum", "noise_gate"),
    "noise_busy": ("noise sum", None), "u_noise_gate": ("noise sum", None),
    "draining": ("merge control", None), "drain_entry": ("merge control", None),
    "drain_lane": ("merge control", None), "done": ("merge control", None),
}
REPORT_PLACES = {
    "staged": ("report output", "output_gate"), "staged_valid": ("report output", "output_gate"),
    "pk_valid": ("report output", "output_gate"), "pk_data": ("report output", "output_gate"),
    "header": ("report output", None), "done": ("report output", None), "u_output_gate": ("report output", None),
    "select": ("report word select", "select_gate"), "index": ("report word select", "select_gate"),
    "u_select_gate": ("report word select", None),
}
SORTER_NAME = re.compile(r"^u_sorter\.(?:g_list\[(\d+)\]\.)?([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?")
REPORT_NAME = re.compile(r"^u_report\.([A-Za-z_][A-Za-z0-9_]*)")

# Broadcast stages and the rest of the top level. A gated stage is counted by its path. Release
# 1.0.1 kept the valid bits in the stages' top bits, which go with the free bits here.
TOP_GROUPS = [
    ("sample stream stages", "every cycle"),
    ("code word stages", "every cycle"),
    ("configuration stages", "every cycle"),
    ("final sum stages", "every cycle"),
    ("code request stages", "every cycle"),
    ("free bits (valid, control, ready, saturation)", "every cycle"),
    ("reset synchronizers and flags", "every cycle"),
]
FREE_BITS = TOP_GROUPS[5][0]
STAGE_KINDS = {"stream": ("sample stream stages", 12), "code": ("code word stages", 21),
               "config": ("configuration stages", 37), "result": ("final sum stages", 33),
               "request": ("code request stages", None)}
GATED_STAGE = re.compile(r"^((?:g_column\[\d+\]\.g_band\[\d+\]|g_lane_path\[\d+\]\.g_(?:east|west)\[\d+\])"
                         r"\.u_(stream|code|config|result|request)_stage)\.(?:q(?:\[(\d+)\])?|u_stage_gate\.)")
FREE_STAGE = re.compile(r"^(g_column\[\d+\]\.(g_band\[\d+\]\.u_(stream_valid|code_valid|config_valid|control)|u_ready)"
                        r"|g_lane_path\[\d+\]\.g_east\[\d+\]\.u_result_flag|u_sat)_stage\.")
RESET_NAME = re.compile(r"^u_(core|smp|ring)_reset\.|^u_(core_smp|core_ring|ring_core|ring_smp)_flag\.")

# Load of a group on the free clock that has a load condition
FREE_LOADS = {("sorter", "merge control"): (("sorter", 0), "merge_load")}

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
GROUPED_UNITS = {"lanes": [(group, clocking) for group, clocking, _, _ in LANE_GROUPS],
                 "sorter": SORTER_GROUPS, "top": TOP_GROUPS}
UNIT_PREFIXES = [
    ("u_smp_front.", "smp_front"), ("u_code_feed.", "code_feed"), ("u_ring_node.", "ring_node"),
    ("u_cfg.", "cfg_seq"), ("u_seq.", "cfg_seq"),
]
TOP_PREFIXES = ("g_column[", "g_lane_path[", "u_sat_stage.")
# Cells that the layout adds, by name
INSERTED_KINDS = [
    (re.compile(r"^(clkbuf_|clock_tap_|clock_relay_|clock_buffer_)"), "clock_tree", "clock tree"),
    (re.compile(r"^reset_u_"), "reset_tree", "reset tree"),
    (re.compile(r"^scan_out_buffer"), "scan", "scan port buffer"),
    (re.compile(r"^(rebuffer|fanout|load_slew|max_cap)\d"), "inserted", "repair buffer"),
    (re.compile(r"^hold\d"), "inserted", "hold cell"),
    (re.compile(r"^(input|output)\d"), "inserted", "port buffer"),
    (re.compile(r"^ANTENNA"), "inserted", "antenna diode"),
]
SYNTHESIZED = re.compile(r"^(_\d+_|remap\d+)$")
LANE_NAME = re.compile(r"^g_column\[\d+\]\.g_lane\[(\d+)\]\.u_lane\.([A-Za-z_][A-Za-z0-9_]*)(\.u_sram(_\d+)?)?")
CLOCK_GATE_CELL = "sg13g2_slgcp"
CLOCK_PATH_CELL = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_")

PORT_OWNERS = [
    (re.compile(r"^pk_"), ("sorter", None, "report output")),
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
    driver_of_pin = {}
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
                    if len(drivers) == 1:
                        driver_of_pin[load] = drivers[0]
    return loads_of, drivers_of, driver_of_pin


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
    """Cycles and cycles high of each count, by scope (lane, sorter, report, stage) and index."""
    counts = collections.defaultdict(dict)
    with open(path) as file:
        text = file.read()
    if "BENCH PASS" not in text:
        fail(f"{path}: the workload run did not pass")
    for match in re.finditer(r"^ENABLE (\w+) (\d+) cycles (\d+) (\S+) (\d+)$", text, re.M):
        scope, index, cycles, name, high = match.groups()
        if scope == "stage":
            stage = re.match(r"^\w+\.dut\.(.+)\.u_enable_count$", name)
            if not stage:
                fail(f"{path}: stage count {name} not understood")
            name = stage.group(1)
        counts[(scope, int(index))][name] = (int(cycles), int(high))
    lanes = sorted(index for scope, index in counts if scope == "lane")
    if lanes != list(range(12)):
        fail(f"{path}: enable counts of lanes {lanes}, expected 0 to 11")
    for scope in ("sorter", "report", "stage"):
        if (scope, 0) not in counts:
            fail(f"{path}: no {scope} counts")
    return counts


def rate(counts, key):
    scope, name = key
    if name not in counts.get(scope, {}):
        fail(f"no count {name} for {scope[0]} {scope[1]}")
    cycles, high = counts[scope][name]
    if cycles == 0:
        fail(f"count {name} for {scope[0]} {scope[1]} has no cycles")
    return high / cycles


def read_activity(path, pins):
    """Toggle density and share of time high of the given pins."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                if name in pins:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
    missing = pins - set(activity)
    if missing:
        fail(f"{path}: no activity for {sorted(missing)[:3]}")
    return activity


def place(name):
    """Unit, lane and group of an instance that keeps its RTL name, and the count of the clock gate
    that the plan puts in front of it (None on the free clock). (None, None) for other names."""
    match = LANE_NAME.match(name)
    if match:
        lane = int(match.group(1))
        if match.group(2) not in LANE_PLACES:
            fail(f"lane instance {name} is in no group")
        group, gate = LANE_PLACES[match.group(2)]
        return ("lanes", lane, group), ((("lane", lane), gate) if gate else None)
    match = SORTER_NAME.match(name)
    if match:
        list_lane, base, first_index = match.groups()
        if base not in SORTER_PLACES:
            fail(f"sorter instance {name} is in no group")
        group, gate = SORTER_PLACES[base]
        if gate == "list_gate":
            lane = list_lane if list_lane is not None else first_index
            if lane is None:
                fail(f"lane list register {name} has no lane")
            return ("sorter", None, group), (("sorter", int(lane)), gate)
        return ("sorter", None, group), ((("sorter", 0), gate) if gate else None)
    match = REPORT_NAME.match(name)
    if match:
        if match.group(1) not in REPORT_PLACES:
            fail(f"report instance {name} is in no group")
        group, gate = REPORT_PLACES[match.group(1)]
        return ("sorter", None, group), ((("report", 0), gate) if gate else None)
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return (unit, None, None), None
    match = GATED_STAGE.match(name)
    if match:
        path, kind, bit = match.groups()
        group, valid_bit = STAGE_KINDS[kind]
        if match.group(0).endswith("u_stage_gate."):
            return ("top", None, group), None
        if bit is not None and valid_bit is not None and int(bit) >= valid_bit:
            return ("top", None, FREE_BITS), None
        return ("top", None, group), (("stage", 0), path)
    if FREE_STAGE.match(name):
        return ("top", None, FREE_BITS), None
    if RESET_NAME.match(name):
        return ("top", None, "reset synchronizers and flags"), None
    if name.startswith(TOP_PREFIXES):
        fail(f"top-level instance {name} is in no group")
    return None, None


def named_owner(name):
    return place(name)[0]


def gate_count(name):
    """Count of a clock gate instance of the layout, None for a gate that no count covers."""
    match = re.match(r"^(.*)\.u_cell$", name)
    if not match:
        return None
    path = match.group(1)
    match = LANE_NAME.match(name)
    if match and match.group(2).startswith("u_") and match.group(2).endswith("_gate"):
        return ("lane", int(match.group(1))), match.group(2)[2:]
    match = re.match(r"^u_sorter\.g_list\[(\d+)\]\.u_list_gate$", path)
    if match:
        return ("sorter", int(match.group(1))), "list_gate"
    match = re.match(r"^u_(sorter|report)\.u_(\w+_gate)$", path)
    if match:
        return (match.group(1), 0), match.group(2)
    match = re.match(r"^(.+)\.u_stage_gate$", path)
    if match:
        return ("stage", 0), match.group(1)
    return None


class ClockTrace:
    """Clock gate, if any, that drives a clock pin through the tree's buffers."""

    def __init__(self, instances, driver_of_pin):
        self.instances = instances
        self.driver_of_pin = driver_of_pin
        self.memo = {}

    def source(self, pin):
        path = []
        while pin not in self.memo:
            driver = self.driver_of_pin.get(pin)
            if driver is None:
                fail(f"clock pin {pin} has no single driver")
            path.append(pin)
            if "/" not in driver:
                result = None
                break
            name = driver.rsplit("/", 1)[0]
            if name not in self.instances:
                fail(f"clock of {path[0]} comes from {name}, which has no power")
            cell = self.instances[name]["cell"]
            if cell.startswith(CLOCK_GATE_CELL):
                result = name
                break
            if not CLOCK_PATH_CELL.match(cell):
                fail(f"clock of {path[0]} passes through {name} ({cell})")
            pin = f"{name}/A"
        else:
            result = self.memo[pin]
        for passed in path:
            self.memo[passed] = result
        return result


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
    loads_of, drivers_of, driver_of_pin = read_nets(arguments.nets)
    tool_groups = read_tool_groups(arguments.log)
    reference = read_reference(arguments.reference)
    still = read_reference(arguments.still)
    window = read_figures(arguments.activity_log)
    rtl_window = read_figures(arguments.enables)
    counts = read_enables(arguments.enables)
    if [window[key] for key in ("search_start_ns", "search_end_ns")] != \
            [rtl_window[key] for key in ("search_start_ns", "search_end_ns")]:
        fail("the RTL run's window differs from the sign-off's activity run")
    attribution = Attribution(instances, loads_of, drivers_of)
    trace = ClockTrace(instances, driver_of_pin)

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
    banks = {}
    code_ram = None

    # Flip-flops of the grouped units: how many, how many behind a gate in this layout, and the
    # sums of their clocked rates and of their planned gates' rates
    flops = collections.Counter()
    gated = collections.Counter()
    planned = collections.Counter()
    clocked_sum = collections.defaultdict(float)
    enable_sum = collections.defaultdict(float)
    gates = collections.Counter()
    gate_power = collections.defaultdict(float)
    gate_reference = collections.defaultdict(float)
    counted_gates = {}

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

        owner, plan_gate = place(name)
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
            unit, _, group = owner
            if kind == "sequential":
                if name not in still:
                    fail(f"flip-flop {name} has no power with its clock still")
                clock_pins = sum(power) - still[name]
                by_unit_clock_pins[unit] += clock_pins
                by_group_clock_pins[(unit, group)] += clock_pins
                if unit in GROUPED_UNITS:
                    # The gate found in the layout must be the plan's, or none where the layout predates it
                    source = trace.source(f"{name}/CLK")
                    key = (unit, group)
                    flops[key] += 1
                    if source is not None:
                        found = gate_count(source)
                        if found is None or found != plan_gate:
                            fail(f"{name} is clocked by {source}, the plan puts "
                                 f"{'no gate' if plan_gate is None else plan_gate[1]} before it")
                        gated[key] += 1
                        clocked_sum[key] += rate(counts, found)
                    else:
                        clocked_sum[key] += 1.0
                    if plan_gate is not None:
                        planned[key] += 1
                        enable_sum[key] += rate(counts, plan_gate)
            if instance["cell"].startswith(CLOCK_GATE_CELL):
                gates[(unit, group)] += 1
                gate_power[(unit, group)] += sum(power)
                gate_reference[(unit, group)] += reference[name]
                if unit in GROUPED_UNITS:
                    found = gate_count(name)
                    if found is None:
                        fail(f"clock gate {name} has no enable count")
                    counted_gates[name] = found
            if kind == "macro" and unit == "lanes":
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
            if unit in GROUPED_UNITS:
                slot = kind if kind in ("sequential", "clock", "macro") else "combinational"
                entry = by_group[(unit, group)][slot]
                for index in range(3):
                    entry[index] += power[index] * share
                by_group_reference[(unit, group)] += reference[name] * share
            if unit == "lanes":
                for index in range(3):
                    by_lane[lane][index] += power[index] * share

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

    # Register groups. "clocked" is the share of cycles in which the group's flip-flops see a clock
    # edge in this layout, "enable" the share in which the plan's gates open, over the flip-flops
    # that the plan gates.
    def group_rows(unit, per):
        rows = []
        unit_total = sum(by_unit[unit])
        for group, ungated in GROUPED_UNITS[unit]:
            key = (unit, group)
            entry = by_group[key]
            value = sum(sum(part) for part in entry.values())
            if flops[key] == 0:
                clocking, clocked, enable = ungated, "-", "-"
            else:
                if gated[key] == 0:
                    clocking = ungated
                elif gated[key] == flops[key]:
                    clocking = "gated"
                else:
                    clocking = f"gated, {(flops[key] - gated[key]) // per} free"
                clocked = f"{clocked_sum[key] / flops[key]:.3f}"
                if planned[key]:
                    enable = f"{enable_sum[key] / planned[key]:.3f}"
                elif key in FREE_LOADS:
                    enable = f"{rate(counts, FREE_LOADS[key]):.3f}"
                else:
                    enable = "1"
            clock_tree = sum(share for (tree_unit, _, tree_group), share in clock_share.items()
                             if tree_unit == unit and tree_group == group)
            rows.append([group, flops[key] // per, clocking, clocked, enable, mw(sum(entry["sequential"])),
                         mw(sum(entry["combinational"])), mw(sum(entry["clock"]) + sum(entry["macro"])), mw(value),
                         percent(value, unit_total), mw(by_group_clock_pins[key]), mw(clock_tree),
                         mw(by_group_reference[key]), gates[key] // per, mw(gate_power[key])])
        grouped = sum(sum(sum(part) for part in by_group[(unit, group)].values()) for group, _ in GROUPED_UNITS[unit])
        if abs(grouped - unit_total) > 0.01:
            fail(f"groups of {unit} add up to {grouped:.3f} mW of {unit_total:.3f}")
        return rows

    header = ["group", "flops", "clocking", "clocked", "enable", "registers", "logic", "gate or macro", "total mW",
              "share", "clock pins", "clock tree", "sign-off", "gates", "gates mW"]
    out("Lane register groups, all 12 lanes (flops and gates a lane)")
    out("")
    rows = group_rows("lanes", 12)
    used_of = {group: used for group, _, _, used in LANE_GROUPS}
    for row in rows:
        used = used_of[row[0]]
        if used:
            row.insert(5, f"{sum(rate(counts, (('lane', lane), used)) for lane in range(12)) / 12:.3f}")
        else:
            row.insert(5, row[4])
    table(header[:5] + ["used"] + header[5:], rows)

    out("Sorter and report groups")
    out("")
    table(header, group_rows("sorter", 1))
    out("Top-level groups")
    out("")
    table(header, group_rows("top", 1))

    out("Clock gates by unit")
    out("")
    rows = []
    for unit, label in UNITS:
        number = sum(value for (gate_unit, _), value in gates.items() if gate_unit == unit)
        if number:
            rows.append([label, number,
                         mw(sum(value for (gate_unit, _), value in gate_power.items() if gate_unit == unit)),
                         mw(sum(value for (gate_unit, _), value in gate_reference.items() if gate_unit == unit))])
    rows.append(["total", sum(gates.values()), mw(sum(gate_power.values())), mw(sum(gate_reference.values()))])
    table(["unit", "gates", "this run mW", "sign-off mW"], rows)

    # Each counted gate's RTL rate against the gate-level simulation, which gives its output two
    # edges in every open cycle
    pins = {f"{name}.{pin}" for name in counted_gates for pin in ("CLK", "GCLK")}
    activity = read_activity(arguments.activity, pins) if pins else {}
    largest = 0.0
    worst = None
    for name, key in counted_gates.items():
        gate_level = activity[f"{name}.GCLK"][0] / activity[f"{name}.CLK"][0]
        difference = abs(gate_level - rate(counts, key))
        if difference >= largest:
            largest, worst = difference, name
    if largest > 1e-3:
        fail(f"gate {worst} opens in {largest:.4f} more or less of the cycles in the gate-level run than in the RTL run")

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
    duties = {pin: value[1] for pin, value in read_activity(arguments.activity, pins).items()}
    out("Banks")
    out("")
    rows = []
    for lane in sorted(banks):
        name, power = banks[lane]
        bank_rate = lambda signal: f"{rate(counts, (('lane', lane), signal)):.3f}"
        rows.append([lane, mw(power[0]), mw(power[1]), mw(power[2]), mw(sum(power)),
                     bank_rate("bank_select"), bank_rate("bank_read"), bank_rate("bank_write"),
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

    lane_cycles = [counts[("lane", lane)]["sweep"][0] for lane in range(12)]
    out(f"{fill_cells} fill cells, without power, are left out of the counts.")
    out("")
    out(f"{len(counted_gates)} clock gates of the lanes, the sorter, the report and the broadcast stages open in the"
        f" gate-level run as in the RTL run to {largest:.4f} of the cycles at most.")
    out("")
    out(f"Window {window['search_start_ns']:.0f} to {window['search_end_ns']:.0f} ns in the sign-off's activity run,"
        f" {rtl_window['search_start_ns']:.0f} to {rtl_window['search_end_ns']:.0f} ns in the RTL run,"
        f" {min(lane_cycles)} to {max(lane_cycles)} core cycles counted in each lane.")

    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
