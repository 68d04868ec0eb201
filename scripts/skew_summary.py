#!/usr/bin/env python3
# Clock skew of each clock over the flat design's registers, against the specification's limit

import argparse
import re
import sys

CLOCKS = ("clk", "ctl_clk")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the clock skew session")
    parser.add_argument("--limit", type=float, required=True, help="largest skew allowed, ns")
    parser.add_argument("--clocks", required=True, help="how the clocks were timed, for the report")
    parser.add_argument("--fast-log", required=True, help="log of the fast-corner session, for the memories' offset")
    parser.add_argument("--sram-pins", type=int, required=True, help="SRAM clock pins that must be reported")
    parser.add_argument("--sram-offset", type=float, required=True,
                        help="planned offset of the SRAM clock pins at the fast corner, ns")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as handle:
            lines = handle.read().splitlines()
        with open(arguments.fast_log) as handle:
            fast_lines = handle.read().splitlines()
    except OSError as error:
        print(f"check-skew: {error}")
        print("check-skew: FAIL")
        sys.exit(1)

    # Read the spread of each clock and any register left without a clock
    problems = []
    rows = {}
    for line in lines:
        if line.startswith("SKEW "):
            fields = dict(re.findall(r"(\w+)=(\S+)", line))
            try:
                rows[(fields["clock"], fields["kind"])] = (int(fields["pins"]), float(fields["earliest"]),
                                                           float(fields["latest"]), float(fields["skew"]))
            except (KeyError, ValueError):
                problems.append(f"line not understood: {line}")
        elif line.startswith("SKEW_UNTIMED "):
            problems.append(f"register clock pin without a clock arrival: {line.split('=', 1)[1]}")

    # Ideal clocks have no tree, so their spread says nothing
    if not arguments.clocks.startswith("propagated"):
        problems.append(f"clocks are {arguments.clocks}: no clock tree to measure")

    # Judge the registers of each clock; memories are shown apart
    print(f"clock skew at the slow corner, {arguments.clocks}, latest arrivals")
    print(f"{'clock':<9}{'pins':<10}{'count':>7}{'earliest':>10}{'latest':>10}{'skew':>8}")
    for (clock, kind), (pins, earliest, latest, skew) in sorted(rows.items()):
        print(f"{clock:<9}{kind:<10}{pins:>7}{earliest:>10.3f}{latest:>10.3f}{skew:>8.3f}")
    for clock in CLOCKS:
        if (clock, "register") not in rows:
            problems.append(f"no register found on {clock}")
        elif rows[(clock, "register")][3] > arguments.limit:
            problems.append(f"{clock}: skew {rows[(clock, 'register')][3]:.3f} ns over {arguments.limit} ns")
    # Report every SRAM clock pin at both corners against the planned offset
    sram = {}
    for corner, corner_lines in (("slow", lines), ("fast", fast_lines)):
        for line in corner_lines:
            if line.startswith("SRAM_CLOCK "):
                fields = dict(re.findall(r"(\w+)=(\S+)", line))
                try:
                    sram.setdefault(fields["pin"], {})[corner] = (float(fields["arrival"]), float(fields["offset"]))
                except (KeyError, ValueError):
                    problems.append(f"line not understood: {line}")
            elif line.startswith("SRAM_CLOCK_UNTIMED "):
                problems.append(f"SRAM clock pin without an arrival at {corner}: {line.split('=', 1)[1]}")
    print(f"SRAM clock pins against the registers that launch into them, planned offset {arguments.sram_offset:.3f} ns at fast")
    print(f"{'pin':<36}{'slow':>8}{'offset':>8}{'fast':>8}{'offset':>8}{'vs plan':>9}")
    for pin in sorted(sram):
        if set(sram[pin]) != {"slow", "fast"}:
            problems.append(f"SRAM clock pin {pin} not reported at both corners")
            continue
        (slow, slow_offset), (fast, fast_offset) = sram[pin]["slow"], sram[pin]["fast"]
        print(f"{pin:<36}{slow:>8.3f}{slow_offset:>8.3f}{fast:>8.3f}{fast_offset:>8.3f}"
              f"{fast_offset - arguments.sram_offset:>+9.3f}")
    if len(sram) != arguments.sram_pins:
        problems.append(f"{len(sram)} SRAM clock pins reported, {arguments.sram_pins} expected")

    for problem in problems[:20]:
        print(f"check-skew: {problem}")
    if problems:
        print("check-skew: FAIL")
        sys.exit(1)
    print(f"check-skew: PASS (limit {arguments.limit} ns)")


if __name__ == "__main__":
    main()
