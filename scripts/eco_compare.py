#!/usr/bin/env python3
"""Compare the routed top before and after the ECO."""

import argparse
import hashlib
import re
import sys


def read_def(path):
    """Return the components and a digest of each net's wiring."""
    components = {}
    nets = {}
    layers = {}
    section = None
    entry = []
    with open(path) as stream:
        for line in stream:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = word
                continue
            if word == "END" and line.split()[1:2] == [section]:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            entry.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            name = text.split()[1]
            if section == "COMPONENTS":
                master = text.split()[2]
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                components[name] = (master, place.groups() if place else None)
            else:
                routing = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0])
                nets[name] = (hashlib.sha1(routing.encode()).hexdigest(), tuple(sorted(connections)))
                layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", routing)) | \
                    {word for word in re.findall(r"\) (\S+)", routing) if "via" in word.lower()}
    return components, nets, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    kind = parser.add_mutually_exclusive_group(required=True)
    kind.add_argument("--changes", help="the timing ECO's list of sized instances")
    kind.add_argument("--metal-only", help="the functional ECO's list of spares used and nets it connected")
    args = parser.parse_args()

    # Read the planned changes: sizes, or the nets that a metal-only change connects
    planned = {}
    connected = set()
    with open(args.changes or args.metal_only) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if args.changes and fields[0].split() and fields[0].split()[0] == "size":
                fields = line.split()
                planned[fields[1]] = (fields[2], fields[3])
            elif args.metal_only and fields[0] == "net":
                connected.add(fields[1])
    if args.metal_only and not connected:
        print(f"eco_compare: FAIL no connected nets listed in {args.metal_only}")
        return 1

    start_components, start_nets, start_layers = read_def(args.start)
    final_components, final_nets, final_layers = read_def(args.final)
    escaped = {re.sub(r"([\[\]])", r"\\\1", name): name for name in planned}
    failures = 0

    # Report every changed, added and removed instance
    fillers = re.compile(r"^sg13g2_(fill|decap)_")
    filler_changes = 0
    for name in sorted(set(start_components) | set(final_components)):
        before = start_components.get(name)
        after = final_components.get(name)
        if before == after:
            continue
        masters = [entry[0] for entry in (before, after) if entry]
        if args.changes and all(fillers.match(master) for master in masters):
            filler_changes += 1
            continue
        if name in escaped and before and after and before[1] == after[1] and \
                (before[0], after[0]) == planned[escaped[name]]:
            print(f"eco_compare: sized {name} from {before[0]} to {after[0]}, in place")
            continue
        print(f"eco_compare: FAIL instance {name} changed unplanned: {before} to {after}")
        failures += 1
    missing = [name for name in escaped if name not in final_components or
               final_components[name][0] != planned[escaped[name]][1]]
    for name in missing:
        print(f"eco_compare: FAIL planned size of {name} not in the final layout")
        failures += 1
    if args.changes:
        print(f"eco_compare: {filler_changes} filler cells removed or added around the sized cells")

    # Report every net whose connections or wiring changed
    touched = set()
    for name, (digest, connections) in final_nets.items():
        if any(instance in escaped for instance, _ in connections):
            touched.add(name)
    rerouted = []
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name)
        after = final_nets.get(name)
        if before == after:
            continue
        if (before is None or after is None or before[1] != after[1]) and name not in connected:
            print(f"eco_compare: FAIL net {name} connections changed")
            failures += 1
            continue
        rerouted.append(name)
        if args.changes:
            mark = "" if name in touched else " (no sized cell on it)"
        else:
            mark = "" if name in connected else " (not connected by the ECO)"
        print(f"eco_compare: rerouted net {name}{mark}")
    if args.changes:
        untouched = [name for name in rerouted if name not in touched]
        print(f"eco_compare: {len(rerouted)} nets rerouted, {len(untouched)} of them without a sized cell")
    else:
        untouched = [name for name in rerouted if name not in connected]
        missing_nets = sorted(connected - set(rerouted))
        for name in missing_nets:
            print(f"eco_compare: FAIL net {name}, which the ECO connected, is unchanged in the final layout")
            failures += 1
        print(f"eco_compare: {len(rerouted)} nets rerouted, {len(untouched)} of them not connected by the ECO")
        used = set()
        for name in rerouted:
            used |= start_layers.get(name, set()) | final_layers.get(name, set())
        metals = sorted(layer for layer in used if "via" not in layer.lower())
        vias = sorted({re.sub(r"_.*", "", layer) for layer in used if "via" in layer.lower()})
        print(f"eco_compare: layers of the rerouted nets: {' '.join(metals)}; via kinds: {' '.join(vias)}")
    if failures:
        print(f"eco_compare: FAIL, {failures} unplanned changes")
        return 1
    print("eco_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
