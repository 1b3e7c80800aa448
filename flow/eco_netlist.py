#!/usr/bin/env python3
"""Scan view of a changed netlist, for a functional ECO on the routed block.

The synthesized netlist of the changed RTL has plain flops and no chains. Each of its flops takes
the scan flop kind that the same register has in the released layout, and the chains are stitched
in the released order. A new register is a scan flop placed in the chain right after an anchor
register, so that it joins the chain that already passes the logic it belongs to.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"^sg13g2_df\w+$")
NEW_FLOP = "sg13g2_sdfrbpq_1"


def plain_name(name):
    return name.replace("\\", "").strip()


def read_blocks(path):
    """Netlist as a header, a list of instance blocks and a footer."""
    with open(path) as netlist:
        lines = netlist.read().split("\n")
    header, blocks, footer = [], [], []
    index = 0
    while index < len(lines) and not INSTANCE.match(lines[index]):
        header.append(lines[index])
        index += 1
    while index < len(lines):
        line = lines[index]
        if INSTANCE.match(line):
            block = [line]
            while not block[-1].rstrip().endswith(");"):
                index += 1
                block.append(lines[index])
            blocks.append(block)
            index += 1
        elif line.strip() == "endmodule":
            footer = lines[index:]
            break
        elif line.strip() == "":
            index += 1
        else:
            sys.exit("eco_netlist: unexpected line %d of %s: %s" % (index + 1, path, line))
    return header, blocks, footer


def block_cell(block):
    match = INSTANCE.match(block[0])
    pins = dict(PIN.findall(" ".join(block)))
    return match.group(1), match.group(2), pins


def write_block(kind, name, pins):
    lines = ["  %s %s (" % (kind, name)]
    items = list(pins.items())
    for position, (pin, net) in enumerate(items):
        end = "" if position == len(items) - 1 else ","
        lines.append("    .%s(%s)%s" % (pin, net, end))
    lines.append("  );")
    return lines


def released_kinds(path):
    """Flop kind of every register in the released final netlist, by plain name."""
    kinds = {}
    cell = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\S+)")
    with open(path) as netlist:
        for line in netlist:
            match = cell.match(line)
            if match:
                kinds[plain_name(match.group(2))] = match.group(1)
    return kinds


def released_chains(path):
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit():
                sys.exit("eco_netlist: line %d of %s is not 'CHAIN REGISTER'" % (number, path))
            chains.setdefault(int(fields[0]), []).append(plain_name(fields[1]))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--released", required=True, help="final netlist of the released layout")
    parser.add_argument("--chains", required=True, help="released scan chain list")
    parser.add_argument("--anchor", required=True, action="append",
                        help="PATTERN=REGISTER: new registers whose name starts with PATTERN follow REGISTER")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains-out", required=True)
    args = parser.parse_args()

    kinds = released_kinds(args.released)
    chains = released_chains(args.chains)
    header, blocks, footer = read_blocks(args.synth)

    # Flops of the changed netlist and their outputs
    flops = {}
    cells = []
    for block in blocks:
        kind, name, pins = block_cell(block)
        cells.append([kind, name, pins])
        if PLAIN_FLOP.match(kind):
            flops[plain_name(name)] = cells[-1]

    chained = {name for members in chains.values() for name in members}
    gone = sorted(chained - set(flops))
    if gone:
        sys.exit("eco_netlist: %d released registers are not in the changed netlist, such as %s"
                 % (len(gone), gone[0]))
    new = sorted(set(flops) - chained)

    # New registers after their anchors, in name order
    anchors = []
    for item in args.anchor:
        pattern, _, register = item.partition("=")
        anchors.append((pattern, register))
    following = {}
    for name in new:
        for pattern, register in anchors:
            if name.startswith(pattern):
                following.setdefault(register, []).append(name)
                break
        else:
            sys.exit("eco_netlist: new register %s has no anchor" % name)
    for register, names in following.items():
        if register not in chained:
            sys.exit("eco_netlist: anchor %s is not on a chain" % register)
    for number in chains:
        members = []
        for name in chains[number]:
            members.append(name)
            members.extend(following.get(name, []))
        chains[number] = members

    # Each flop's output net, made where synthesis left Q open
    extra_wires = []
    outputs = {}
    for name, cell in flops.items():
        pins = cell[2]
        if not pins.get("Q", "").strip():
            net = "eco_q_%d" % len(extra_wires)
            extra_wires.append(net)
            pins["Q"] = net
        outputs[name] = pins["Q"]

    # Scan kinds and stitching
    for number, members in chains.items():
        previous = "scan_in[%d]" % number
        for name in members:
            cell = flops[name]
            cell[0] = kinds.get(name, NEW_FLOP)
            cell[2]["SCD"] = previous
            cell[2]["SCE"] = "scan_en"
            previous = outputs[name]
        last = previous
        port = "scan_out[%d]" % number
        drivers = [cell for cell in cells if cell[2].get("X") == port]
        if len(drivers) != 1:
            sys.exit("eco_netlist: %s has %d buffers" % (port, len(drivers)))
        drivers[0][2]["A"] = last

    unchained = [name for name, cell in flops.items() if not SCAN_FLOP.match(cell[0])]
    if unchained:
        sys.exit("eco_netlist: %d registers are on no chain, such as %s" % (len(unchained), unchained[0]))

    with open(args.out, "w") as netlist:
        netlist.write("// Scan view of the changed netlist, written by flow/eco_netlist.py\n")
        for line in header:
            netlist.write(line + "\n")
            if line.strip().startswith("wire") and extra_wires:
                for net in extra_wires:
                    netlist.write("  wire %s;\n" % net)
                extra_wires = []
        for kind, name, pins in cells:
            netlist.write("\n".join(write_block(kind, name, pins)) + "\n")
        netlist.write("\n".join(footer))

    with open(args.chains_out, "w") as listing:
        for number in sorted(chains):
            for name in chains[number]:
                listing.write("%d %s\n" % (number, re.sub(r"([\[\]])", r"\\\1", name)))

    print("eco_netlist: %d registers, %d new (%s), chains of %s"
          % (len(flops), len(new), ", ".join(new),
             " ".join(str(len(chains[number])) for number in sorted(chains))))


if __name__ == "__main__":
    main()
