#!/usr/bin/env python3
"""Worst setup and hold paths of one sign-off run, by class, from its timing tables."""

import argparse
import pathlib
import sys

EAST_UNITS = ("u_sorter.", "u_report.", "u_seq.", "u_cfg.")


def read_table(path):
    """Slack rows and the clock of every register clock pin."""
    slacks = []
    clocks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) >= 7:
                slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
            elif fields[0] == "sink" and len(fields) >= 3:
                clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
    if not slacks:
        sys.exit(f"worst_paths: no slack rows in {path}")
    return slacks, clocks


def path_class(kind, end, start, clocks):
    end_inst = end.rsplit("/", 1)[0]
    start_inst = start.rsplit("/", 1)[0]
    if kind in ("recovery", "removal"):
        return "reset " + kind
    if ".u_sram/" in end:
        return "SRAM input " + ("hold" if kind == "hold" else "setup")
    if ".u_sram" in start:
        return "code RAM read" if "u_code_ram" in start else "bank read"
    if end.endswith("/SCD"):
        return "scan shift"
    if "/" not in end or "/" not in start:
        return "port budget"
    start_clock = clocks.get(start_inst)
    end_clock = clocks.get(end_inst)
    if start_clock and end_clock and start_clock != end_clock:
        return "crossing bound"
    if end.startswith(EAST_UNITS) or start.startswith(EAST_UNITS):
        return "east-end sorter or report"
    if end.startswith("u_ring_node.") or start.startswith("u_ring_node."):
        return "ring node"
    if end.startswith("u_smp_front.") or start.startswith("u_smp_front."):
        return "sample front end"
    return "lane and band logic"


def report(title, rows, clocks, count):
    print(title)
    print()
    print(f"{'slack ns':>9}  {'class':<26}  {'endpoint':<64}  startpoint")
    for direction, kind, slack, end, start in rows[:count]:
        print(f"{slack:9.3f}  {path_class(kind, end, start, clocks):<26}  {end:<64}  {start}")
    print()
    print("Worst of each class")
    worst = {}
    for direction, kind, slack, end, start in rows:
        worst.setdefault(path_class(kind, end, start, clocks), (slack, end, start))
    for name, (slack, end, start) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{slack:9.3f}  {name:<26}  {end:<64}  {start}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=pathlib.Path, help="the sign-off run's timing folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    for corner, direction, checks in (("slow", "max", ("setup", "recovery")), ("fast", "min", ("hold", "removal"))):
        folders = sorted((args.timing / args.mode).glob(f"{corner}_*"))
        if not folders:
            sys.exit(f"worst_paths: no {corner} corner under {args.timing / args.mode}")
        slacks, clocks = read_table(folders[0] / "sta.tsv")
        rows = sorted((row for row in slacks if row[0] == direction and row[1] in checks), key=lambda row: row[2])
        if not rows:
            sys.exit(f"worst_paths: no {direction} slack in {folders[0]}")
        report(f"{'Setup and recovery' if direction == 'max' else 'Hold and removal'}, mode {args.mode}, "
               f"corner {folders[0].name}", rows, clocks, args.count)


if __name__ == "__main__":
    main()
