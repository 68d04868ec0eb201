#!/usr/bin/env python3
# Worst slack of the flat timing sessions, one line a mode and corner

import argparse
import os
import re
import sys

MODES = ("func", "slices_off", "scan_shift")
CORNERS = ("slow", "fast")
SRAM_KINDS = {"2P": "histogram", "1P": "window"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the session logs")
    parser.add_argument("--parasitics", required=True, help="where the parasitics come from, for the report")
    arguments = parser.parse_args()

    # Read the parasitics and the result line of each session
    problems = []
    rows = []
    sram_rows = []
    reset_rows = []
    parasitics = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(arguments.folder, f"{mode}_{corner}.log")
            if not os.path.exists(path):
                problems.append(f"{mode} {corner}: no session log")
                continue
            with open(path) as handle:
                log = handle.readlines()
            where = f"{mode} {corner}"
            spef = single_line(log, "FLAT_SPEF ", where, problems)
            if spef is not None:
                files = (spef.get("top"), spef.get("slice"))
                if spef.get("corner") != corner or None in files:
                    problems.append(f"{where}: parasitics line not understood: {spef}")
                elif parasitics.setdefault(corner, files) != files:
                    problems.append(f"{where}: other parasitics than the corner's other modes")
            fields = single_line(log, "FLAT_TIMING ", where, problems)
            if fields is None:
                continue
            try:
                row = {name: float(fields[name]) for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")}
            except (KeyError, ValueError):
                problems.append(f"{where}: result line not understood: {fields}")
                continue
            if fields.get("mode") != mode or fields.get("corner") != corner:
                problems.append(f"{mode} {corner}: the log holds {fields.get('mode')} {fields.get('corner')}")
            rows.append((mode, corner, row))
            for kind in SRAM_KINDS:
                fields = single_line(log, "FLAT_SRAM ", where, problems, f" kind={kind} ")
                if fields is None:
                    continue
                try:
                    timed = int(fields["timed"])
                    sram = (int(fields["pins"]), timed, float(fields["hold_wns"]), float(fields["setup_wns"]),
                            fields["worst_hold"]) if timed else None
                except (KeyError, ValueError):
                    problems.append(f"{where}: SRAM line not understood: {fields}")
                    continue
                if sram is None:
                    problems.append(f"{mode} {corner}: no timed input on the {kind} SRAMs")
                    continue
                sram_rows.append((mode, corner, kind, sram))
            fields = single_line(log, "FLAT_RESET ", where, problems)
            if fields is None:
                continue
            try:
                counts = {name: int(fields[f"{name}_paths"]) for name in ("setup", "hold")}
                slacks = {name: float(fields[f"{name}_wns"]) for name in counts if counts[name]}
            except (KeyError, ValueError):
                problems.append(f"{where}: reset line not understood: {fields}")
                continue
            reset_rows.append((mode, corner, slacks, {name: fields.get(f"{name}_end", "") for name in slacks}))

    # Print the table and judge the slack
    print(f"flat timing with {arguments.parasitics}")
    for corner, (top_spef, slice_spef) in parasitics.items():
        print(f"{corner} corner: top {top_spef}")
        print(f"{corner} corner: slice {slice_spef}")
    print(f"{'mode':<12}{'corner':<8}{'setup WNS':>11}{'setup TNS':>11}{'hold WNS':>11}{'hold TNS':>11}")
    for mode, corner, row in rows:
        print(f"{mode:<12}{corner:<8}{row['setup_wns']:>11.3f}{row['setup_tns']:>11.3f}"
              f"{row['hold_wns']:>11.3f}{row['hold_tns']:>11.3f}")
        if row["setup_wns"] < 0:
            problems.append(f"{mode} {corner}: setup slack {row['setup_wns']:.3f} ns")
        if row["hold_wns"] < 0:
            problems.append(f"{mode} {corner}: hold slack {row['hold_wns']:.3f} ns")
    print("SRAM data inputs, worst slack")
    print(f"{'mode':<12}{'corner':<8}{'memories':<11}{'timed':>7}{'hold WNS':>10}{'setup WNS':>11}  worst hold at")
    for mode, corner, kind, (pins, timed, hold, setup, worst) in sram_rows:
        print(f"{mode:<12}{corner:<8}{SRAM_KINDS[kind]:<11}{timed:>7}{hold:>10.3f}{setup:>11.3f}  {worst}")
        if hold < 0:
            problems.append(f"{mode} {corner}: hold slack {hold:.3f} ns at the {SRAM_KINDS[kind]} SRAM input {worst}")
    print("Reset assertion into the memories' controls, through the registers' clear arcs, worst slack")
    print(f"{'mode':<12}{'corner':<8}{'setup WNS':>11}{'hold WNS':>10}  worst setup at")
    for mode, corner, slacks, ends in reset_rows:
        if not slacks:
            print(f"{mode:<12}{corner:<8}{'none':>11}{'none':>10}  no register on a clear pin reaches a control")
            continue
        shown = [f"{slacks[name]:.3f}" if name in slacks else "none" for name in ("setup", "hold")]
        print(f"{mode:<12}{corner:<8}{shown[0]:>11}{shown[1]:>10}  {ends.get('setup', '')}")
        for name, slack in slacks.items():
            if slack < 0:
                problems.append(f"{mode} {corner}: reset assertion {name} slack {slack:.3f} ns at {ends[name]}")
    for problem in problems:
        print(f"check-flat-timing: {problem}")
    if problems:
        print("check-flat-timing: FAIL")
        sys.exit(1)
    print("check-flat-timing: PASS")


# The fields of the one line of a session log that starts with the prefix, or None with the problem noted
def single_line(log, prefix, where, problems, contains=""):
    lines = [line for line in log if line.startswith(prefix) and contains in line]
    if len(lines) != 1:
        problems.append(f"{where}: {len(lines)} {prefix.strip()}{contains.rstrip()} lines")
        return None
    return dict(re.findall(r"(\w+)=(\S+)", lines[0]))


if __name__ == "__main__":
    main()
