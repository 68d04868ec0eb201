#!/usr/bin/env python3
# Patch netlist to cell list
"""Write the cells of a mapped patch netlist as a list for the layout ECO.

Each line is: cell name, cell type, then PIN=NET for each pin. Nets are the patch module's ports
(bits written as name[i]) or its own wires. A constant or an unconnected pin fails, since a spare's
inputs must all be driven.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    parser.add_argument("--allowed", required=True, help="cell types that the spares offer, space separated")
    args = parser.parse_args()

    text = open(args.netlist).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text.split(");", 1)[1]
    allowed = set(args.allowed.split())

    # Read each instance with its pins
    cells = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins_text = match.groups()
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        pins = re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins_text)
        cells.append((name.lstrip("\\"), master, pins))
    if not cells:
        sys.exit(f"eco_patch_cells: no cells in {args.netlist}")
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"eco_patch_cells: {args.netlist} has assign statements, which no spare can carry")

    # Refuse what no spare can be
    failures = []
    for name, master, pins in cells:
        if master not in allowed:
            failures.append(f"{name} is {master}, which is not among the spares")
        for pin, net in pins:
            if net == "" or re.match(r"^\d+'[bh]", net):
                failures.append(f"{name}/{pin} is tied to '{net}'")
    if failures:
        sys.exit("eco_patch_cells: " + "; ".join(failures))

    with open(args.output, "w") as stream:
        for name, master, pins in cells:
            stream.write("\t".join([name, master] + [f"{pin}={net}" for pin, net in pins]) + "\n")
    counts = {}
    for _, master, _ in cells:
        counts[master] = counts.get(master, 0) + 1
    print(f"eco_patch_cells: {len(cells)} cells: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
