#!/usr/bin/env python3
"""Standard cells of the final netlist, by the step that added them."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")

# Names as the layout steps give them, first match wins
STEPS = [
    ("reset trees", re.compile(r"^reset_u_")),
    ("memory clock taps, relays and buffers", re.compile(r"^clock_(tap|relay|buffer)_")),
    ("clock trees", re.compile(r"^(clkbuf|clkload|clone|delaybuf)")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("hold cells", re.compile(r"^hold\d+")),
    ("electrical and timing repair", re.compile(r"^(rebuffer|load_slew|fanout|split|wire|max_length|max_cap|remap|gate_clone|buffer)\d*")),
    ("tie cells", re.compile(r"^tie")),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    counts = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    with open(args.netlist) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if not found:
                continue
            master, name = found.groups()
            name = name.lstrip("\\")
            if master.startswith("RM_IHPSG13"):
                step = "memories"
            elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                continue
            elif master.startswith("sg13g2_tie"):
                step = "tie cells"
            else:
                step = next((label for label, pattern in STEPS if pattern.match(name)), "synthesis")
            counts[step] += 1
            masters[step][master] += 1
    if not counts:
        sys.exit(f"cell_breakdown: no instance read from {args.netlist}")

    total = sum(count for step, count in counts.items() if step != "memories")
    print(f"{'step':<40} {'cells':>8}")
    for step, count in counts.most_common():
        if step != "memories":
            print(f"{step:<40} {count:8d}")
    print(f"{'standard cells':<40} {total:8d}")
    print(f"{'memories':<40} {counts['memories']:8d}")


if __name__ == "__main__":
    main()
