#!/usr/bin/env python3
# Spare cell check of a final layout

import argparse
import collections
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TIE_PINS = {"L_HI": "high", "L_LO": "low"}


def fail(problems):
    for problem in problems[:20]:
        print(f"spares: {problem}")
    if len(problems) > 20:
        print(f"spares: {len(problems) - 20} more problems")
    print("SPARES FAIL")
    sys.exit(1)


# Read the signal pins of each cell and their directions from the cell library
def read_lef(path):
    pins = collections.defaultdict(dict)
    supplies = set()
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                pins[cell][pin] = words[1]
            elif words[0] == "USE" and cell and pin and words[1] in ("POWER", "GROUND"):
                supplies.add((cell, pin))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    for cell, pin in supplies:
        pins[cell].pop(pin, None)
    return pins


# Read one statement after another of a DEF section, each ending with a semicolon
def statements(lines, section):
    inside = False
    text = []
    for line in lines:
        if line.startswith(section + " "):
            inside = True
            continue
        if line.startswith("END " + section):
            return
        if not inside:
            continue
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--list", required=True, help="spare cells as placed, one name and cell a line")
    parser.add_argument("--lef", required=True, help="cell library LEF")
    parser.add_argument("--supply", required=True, help="power net of the level's cells")
    arguments = parser.parse_args()
    problems = []

    listed = {}
    with open(arguments.list) as handle:
        for line in handle:
            if line.strip():
                name, cell = line.split()
                listed[name] = cell
    if not listed:
        fail([f"{arguments.list} lists no spare cell"])
    library = read_lef(arguments.lef)
    with open(arguments.def_file) as handle:
        lines = handle.readlines()

    # Every listed spare is in the layout as the same cell, and no other cell is named as a spare
    placed = {}
    places = {}
    for statement in statements(lines, "COMPONENTS"):
        words = statement.split()
        if len(words) > 2 and words[0] == "-":
            placed[words[1]] = words[2]
            at = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if at and words[1].startswith("spare_"):
                places[words[1]] = (int(at.group(1)), int(at.group(2)))
    for name, cell in listed.items():
        if name not in placed:
            problems.append(f"{name} ({cell}) is missing")
        elif placed[name] != cell:
            problems.append(f"{name} is {placed[name]}, not {cell}")
    for name in placed:
        if name.startswith("spare_") and name not in listed:
            problems.append(f"{name} was not placed as a spare")

    # Connections of the spares' pins, with the other pins of each net and its use
    nets = {}
    pin_net = {}
    for statement in statements(lines, "NETS"):
        head = statement.split(" + ")[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        use = re.search(r"\+ USE (\w+)", statement)
        pins = PIN.findall(head[head.index(words[1]) + len(words[1]):])
        nets[words[1]] = (pins, use.group(1) if use else "SIGNAL")
        for instance, pin in pins:
            if instance.startswith("spare_"):
                pin_net[(instance, pin)] = words[1]

    # Inputs on the group's own tie cells, the reset high and all else low, clocks on a tree, outputs open
    for name, cell in listed.items():
        if placed.get(name) != cell:
            continue
        group = name.rsplit("_", 1)[0]
        for pin, direction in library[cell].items():
            net = pin_net.get((name, pin))
            others = [p for p in nets[net][0] if p != (name, pin)] if net else []
            if pin in TIE_PINS or direction == "OUTPUT":
                if pin in TIE_PINS:
                    if not others or any(i.rsplit("_", 1)[0] != group for i, _ in others):
                        problems.append(f"{name}/{pin} drives {len(others)} pins, not spare inputs of {group} alone")
                    elif len(others) > 8:
                        problems.append(f"{name}/{pin} drives {len(others)} pins, more than 8")
                elif others:
                    problems.append(f"{name}/{pin} drives {len(others)} pins instead of none")
                continue
            if pin == "CLK":
                if net is None or nets[net][1] != "CLOCK":
                    problems.append(f"{name}/CLK is on {net or 'no net'}, not on a clock net")
                continue
            ties = [(i, p) for i, p in others if p in TIE_PINS]
            wanted = "high" if pin == "RESET_B" else "low"
            if len(ties) != 1 or len(others) > 8 or ties[0][0].rsplit("_", 1)[0] != group \
                    or TIE_PINS[ties[0][1]] != wanted:
                problems.append(f"{name}/{pin} is on {net or 'no net'}, not tied {wanted} by a tie cell of {group}")

    # The level's cells take the level's supply
    supply = None
    for statement in statements(lines, "SPECIALNETS"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-" and ("*", "VDD") in PIN.findall(statement.split(" + ")[0]):
            supply = words[1]
    if supply != arguments.supply:
        problems.append(f"the cells' VDD pins are on {supply}, not {arguments.supply}")

    # Report each group's place, the mix, and judge
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), 1000)
    groups = collections.defaultdict(list)
    for name, place in places.items():
        groups[name.rsplit("_", 1)[0]].append(place)
    for group, corners in sorted(groups.items()):
        xs = [x / units for x, _ in corners]
        ys = [y / units for _, y in corners]
        print(f"spares: {group} at ({sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f}) um, "
              f"{len(corners)} cells within {max(xs) - min(xs):.1f} by {max(ys) - min(ys):.1f} um")
    kinds = collections.Counter(listed.values())
    groups = {name.rsplit("_", 1)[0] for name in listed}
    print(f"spares: {len(listed)} listed in {len(groups)} groups, on {supply}: "
          + ", ".join(f"{count} {cell}" for cell, count in sorted(kinds.items())))
    print(f"spares: {sum(1 for name in listed if placed.get(name) == listed[name])} of them in "
          f"{arguments.def_file}")
    if problems:
        fail(problems)
    print("SPARES PASS")


if __name__ == "__main__":
    main()
