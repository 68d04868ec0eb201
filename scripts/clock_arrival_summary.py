#!/usr/bin/env python3
# Clock arrivals of every corner in one table

import argparse
import re
import sys

CLOCKS = ("clk", "ctl_clk")
SCOPES = ("flat", "top")
KINDS = ("register", "memory")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the sessions' logs, one <corner>.log a corner")
    parser.add_argument("--corners", required=True, help="corners that must be there, in order")
    parser.add_argument("--clocks", required=True, help="propagated or ideal, as the sessions timed them")
    arguments = parser.parse_args()
    corners = arguments.corners.split()

    # Read each corner's session
    problems = []
    rows = {}
    for corner in corners:
        path = f"{arguments.folder}/{corner}.log"
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            problems.append(str(error))
            continue
        finished = False
        for line in lines:
            if line.startswith("CLOCK_ARRIVAL "):
                fields = dict(re.findall(r"(\w+)=(\S+)", line))
                try:
                    key = (fields["clock"], fields["scope"], fields["kind"], fields["corner"])
                    pins = int(fields["pins"])
                    times = tuple(float(fields[name]) for name in ("earliest", "mean", "latest")) if pins else None
                except (KeyError, ValueError):
                    problems.append(f"{path}: line not understood: {line}")
                    continue
                if key[3] != corner:
                    problems.append(f"{path}: line of corner {key[3]}: {line}")
                rows[key] = (pins, times)
            elif line.startswith("CLOCK_ARRIVAL_UNTIMED "):
                problems.append(f"{corner}: clock pin without an arrival: {line.split(' ', 1)[1]}")
            elif line.startswith("clock_arrivals: "):
                finished = True
        if not finished:
            problems.append(f"{path}: the session did not finish")

    # Ideal clocks have no tree, so they arrive at no time
    if arguments.clocks != "propagated":
        problems.append(f"clocks are {arguments.clocks}: no clock tree to measure")

    # Every clock must reach registers in both scopes at every corner, and some memory on clk
    for corner in corners:
        for clock in CLOCKS:
            for scope in SCOPES:
                if rows.get((clock, scope, "register", corner), (0, None))[0] == 0:
                    problems.append(f"{corner}: no {scope} register on {clock}")
        if rows.get(("clk", "flat", "memory", corner), (0, None))[0] == 0:
            problems.append(f"{corner}: no memory on clk")

    # Print one line a group, earliest, mean and latest at each corner
    print("clock arrivals, ns from the clock port, midway between early and late arrival")
    header = f"{'clock':<9}{'scope':<6}{'sinks':<10}{'count':>6}"
    for corner in corners:
        header += f"  {corner + ' earliest/mean/latest':>24}"
    print(header)
    for clock in CLOCKS:
        for scope in SCOPES:
            for kind in KINDS:
                found = [rows.get((clock, scope, kind, corner), (0, None)) for corner in corners]
                if all(pins == 0 for pins, _ in found):
                    continue
                if len({pins for pins, _ in found}) > 1:
                    problems.append(f"{clock} {scope} {kind}: pin counts differ between corners")
                line = f"{clock:<9}{scope:<6}{kind:<10}{found[0][0]:>6}"
                for pins, times in found:
                    text = "none" if times is None else "/".join(f"{time:.3f}" for time in times)
                    line += f"  {text:>24}"
                print(line)

    for problem in problems[:20]:
        print(f"clock-arrivals: {problem}")
    if problems:
        print("clock-arrivals: FAIL")
        sys.exit(1)
    print(f"clock-arrivals: PASS ({', '.join(corners)})")


if __name__ == "__main__":
    main()
