#!/usr/bin/env python3
# Workload power of a level by group

import argparse
import collections
import hashlib
import json
import os
import re
import sys

REGISTER = re.compile(r"^sg13g2_(s?df\w*|dl[hl]\w*)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
DELAY = re.compile(r"^sg13g2_dlygate\w*$")
HOLD_NAME = re.compile(r"^hold\d+$")
MEMORY = re.compile(r"^RM_IHPSG13_")
PHYSICAL_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROUTING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|^NEW\b")
BLOCK_NOTE = re.compile(r"^each (\S+) counts with the ([0-9.]+) mW of its own run$")
LIBERTY_NOTE = re.compile(r"^the power of (\S+) is only what Liberty")
TOLERANCE_MW = 0.0005

GROUPS = ("clock network", "registers", "combinational logic", "delay and hold cells", "memories",
          "physical cells")
SRAM_PIN_GROUPS = (
    ("BIST inputs", re.compile(r"^[AB]_BIST_")),
    ("address", re.compile(r"^[AB]_ADDR")),
    ("data", re.compile(r"^[AB]_DIN")),
    ("write enable and mask", re.compile(r"^[AB]_(WEN|BM)")),
    ("chip select and read enable", re.compile(r"^[AB]_(MEN|REN)")),
    ("clock", re.compile(r"^[AB]_CLK")),
    ("timing select", re.compile(r"^[AB]_DLY")),
)


class BreakdownError(Exception):
    pass


def progress(text):
    print(f"power breakdown: {text}", file=sys.stderr)


def unescape(name):
    return name.replace("\\", "")


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path} is not JSON: {error}")


def figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise BreakdownError(f"{path} has no figure {name}")
    return float(value)


# Read each macro's class and the direction of its signal pins
def read_lef(paths, masters):
    for path in paths:
        macro = pin = None
        try:
            handle = open(path)
        except OSError as error:
            raise BreakdownError(f"cannot read {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {"class": "", "pins": {}, "supplies": set()}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[macro]["class"] = " ".join(words[1:])
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                    masters[macro]["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1:2] in (["POWER"], ["GROUND"]):
                    masters[macro]["supplies"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        for supply in masters[macro]["supplies"]:
                            masters[macro]["pins"].pop(supply, None)
                        macro = pin = None
    if not masters:
        raise BreakdownError("no LEF macro read; give the LEF files with --lef")
    return masters


# Read the placed instances, the ports and each net's connections, leaving out the routing
def read_def(path):
    instances = {}
    nets = {}
    ports = {}
    section = None
    head = None
    cut = False
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped:
                continue
            words = stripped.split()
            if section is None:
                if words[0] in ("COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if head is not None:
                    raise BreakdownError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if words[0] == "-":
                head = []
                cut = False
            if head is None:
                raise BreakdownError(f"{path}:{number}: line outside a statement: {stripped[:120]}")
            if not cut:
                part = ROUTING.split(stripped)[0]
                cut = part != stripped
                head.append(part)
            if stripped.endswith(";"):
                store(section, " ".join(head), instances, nets, ports, path, number)
                head = None
    if section is not None or not instances or not nets:
        raise BreakdownError(f"{path} ends early or has no COMPONENTS or NETS section")
    return instances, nets, ports


def store(section, statement, instances, nets, ports, path, number):
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        raise BreakdownError(f"{path}:{number}: statement not understood: {statement[:120]}")
    name = unescape(words[1])
    if section == "COMPONENTS":
        if len(words) < 3 or words[2] in ("+", ";"):
            raise BreakdownError(f"{path}:{number}: component without a cell: {statement[:120]}")
        instances[name] = words[2]
    elif section == "PINS":
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        ports[name] = direction.group(1) if direction else None
    else:
        connections = CONNECTION.findall(statement.split(" + ")[0])
        nets[name] = {"pins": [(unescape(instance), unescape(pin)) for instance, pin in connections],
                      "clock": "+ USE CLOCK" in statement}


# Read the power of each instance as the sign-off run wrote it
def read_instances(path):
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: header not understood: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: line not understood: {line.rstrip()[:120]}")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise BreakdownError(f"{path}:{number}: parts do not add up to the total: {line.rstrip()[:120]}")
            if fields[0] in power:
                raise BreakdownError(f"{path}:{number}: instance {fields[0]} listed twice")
            power[fields[0]] = (fields[1], values)
    if not power:
        raise BreakdownError(f"{path} lists no instance")
    return power


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run that made the power check")
    parser.add_argument("--def", dest="def_file", help="final DEF of the level (default: the DEF the run read)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells, memories and blocks")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=FOLDER: a hardened block and its own sign-off run")
    parser.add_argument("--output", help="file for the tables, besides the standard output")
    arguments = parser.parse_args()
    try:
        lines = breakdown(arguments)
    except BreakdownError as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        print("POWER BREAKDOWN FAIL", file=sys.stderr)
        sys.exit(1)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)


def breakdown(arguments):
    report_path = os.path.join(arguments.run, "report.json")
    report = read_json(report_path)
    if report.get("checks", {}).get("power", {}).get("status") != "pass":
        raise BreakdownError(f"{report_path}: the power check did not pass in this run")
    power_mw = figure(report, report_path, "power_mw")
    notes = report["checks"]["power"].get("notes", [])

    # Take the DEF that the run read, and check that it is still the same file
    inputs = report.get("inputs", {})
    def_file = arguments.def_file
    if def_file is None:
        candidates = [path for path in inputs if path.endswith(".def")]
        if len(candidates) != 1:
            raise BreakdownError(f"{report_path} names {len(candidates)} DEF files; give the level's with --def")
        def_file = candidates[0]
    if not os.path.isfile(def_file):
        raise BreakdownError(f"no DEF {def_file}")
    if sha256(def_file) not in inputs.values():
        raise BreakdownError(f"{def_file} is not the DEF that the run in {arguments.run} read")

    progress(f"reading {report_path}, {def_file} and {len(arguments.lef)} LEF files")
    masters = read_lef(arguments.lef, {})
    instances, nets, ports = read_def(def_file)
    power = read_instances(os.path.join(arguments.run, "power", "instances.tsv"))

    # Match the DEF's instances with the power list and the LEF views
    missing = sorted(set(instances) - set(power))
    extra = sorted(set(power) - set(instances))
    if missing or extra:
        raise BreakdownError(f"{len(missing)} instances of the DEF have no power (first: {missing[:3]}), "
                             f"{len(extra)} listed instances are not in the DEF (first: {extra[:3]})")
    for name, master in instances.items():
        if power[name][0] != master:
            raise BreakdownError(f"{name} is {master} in the DEF and {power[name][0]} in the power list")
    unknown = sorted({master for master in instances.values() if master not in masters})
    if unknown:
        raise BreakdownError(f"no LEF for {', '.join(unknown[:5])}")

    # Take each hardened block's power from its own run
    blocks = {}
    for entry in arguments.block:
        name, _, folder = entry.partition("=")
        if not folder:
            raise BreakdownError(f"--block {entry}: give NAME=FOLDER")
        block_path = os.path.join(folder, "report.json")
        block_report = read_json(block_path)
        blocks[name] = {part: figure(block_report, block_path, f"{part}_power_mw")
                        for part in ("internal", "switching", "leakage")}
        blocks[name]["total"] = figure(block_report, block_path, "power_mw")
        blocks[name]["folder"] = folder
    for master in sorted(set(instances.values())):
        if masters[master]["class"].startswith("BLOCK") and not MEMORY.match(master) and master not in blocks:
            raise BreakdownError(f"{master} is a hardened block: give its own run with --block {master}=FOLDER")

    # Find each net's driver and loads from the pins' directions
    drivers = {}
    loads = collections.defaultdict(list)
    net_of = {}
    for net, data in nets.items():
        for instance, pin in data["pins"]:
            if instance == "PIN":
                if ports.get(pin) in ("INPUT", "INOUT"):
                    drivers[net] = ("PIN", pin)
                continue
            if instance == "*":
                continue
            if instance not in instances:
                raise BreakdownError(f"net {net} connects {instance}, which the DEF does not place")
            master = masters[instances[instance]]
            direction = master["pins"].get(pin)
            if direction is None:
                if pin in master["supplies"]:
                    continue
                raise BreakdownError(f"net {net} connects {instance}/{pin}, a pin that the LEF of "
                                     f"{instances[instance]} does not have")
            net_of[(instance, pin)] = net
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    outputs = collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    for (instance, pin), net in net_of.items():
        if masters[instances[instance]]["pins"][pin] == "OUTPUT":
            outputs[instance].append(net)
        else:
            inputs_of[instance].append((pin, net))

    # Trace the clock from its ports through buffers, inverters and clock gates to the clock pins
    roots = [net for net, data in nets.items() if data["clock"] and drivers.get(net, ("",))[0] == "PIN"]
    if not roots:
        raise BreakdownError(f"{def_file} has no clock net on a port")
    clock_cells = set()
    clock_into_logic = set()
    gated = {}
    sinks = collections.Counter()
    pending = [(net, False) for net in roots]
    seen = set(roots)
    while pending:
        net, behind_gate = pending.pop()
        for instance, pin in loads[net]:
            master = instances[instance]
            if BUFFER.match(master) or (CLOCK_GATE.match(master) and pin == "CLK"):
                clock_cells.add(instance)
                gated[instance] = behind_gate
                for following in outputs[instance]:
                    if following not in seen:
                        seen.add(following)
                        pending.append((following, behind_gate or bool(CLOCK_GATE.match(master))))
            elif REGISTER.match(master):
                sinks["register"] += 1
                gated[instance] = behind_gate
            elif masters[master]["class"].startswith("BLOCK"):
                sinks["macro"] += 1
            else:
                clock_into_logic.add(f"{instance}/{pin}")

    # Put every instance in one group
    group_of = {}
    for name, master in instances.items():
        cell_class = masters[master]["class"].split()
        if master in blocks:
            group_of[name] = "block"
        elif MEMORY.match(master):
            group_of[name] = "memories"
        elif name in clock_cells:
            group_of[name] = "clock network"
        elif REGISTER.match(master):
            group_of[name] = "registers"
        elif DELAY.match(master) or HOLD_NAME.match(name):
            group_of[name] = "delay and hold cells"
        elif cell_class[1:2] and cell_class[1] in PHYSICAL_CLASSES:
            group_of[name] = "physical cells"
        else:
            group_of[name] = "combinational logic"

    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    by_master = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0])
    block_copies = collections.Counter()
    block_listed = 0.0
    for name, group in group_of.items():
        values = power[name][1]
        if group == "block":
            block_copies[instances[name]] += 1
            block_listed += values[3]
            continue
        row = sums[group]
        row[0] += 1
        for index in range(4):
            row[index + 1] += values[index]
        by_master[(group, instances[name])][0] += 1
        by_master[(group, instances[name])][1] += values[3]
        if group == "registers":
            unit = re.split(r"[.\[$]", name)[0]
            by_unit[unit][0] += 1
            by_unit[unit][1] += values[3]
            by_unit[unit][2] += gated.get(name, False)
    own_mw = sum(row[4] for row in sums.values())

    # Count the blocks as the run did, or as a whole run of the level does
    lines = []
    block_rows = []
    for master, copies in sorted(block_copies.items()):
        if master not in blocks:
            raise BreakdownError(f"{copies} copies of {master}: give its own run with --block {master}=FOLDER")
        counted = [float(match.group(2)) for match in map(BLOCK_NOTE.match, notes) if match and match.group(1) == master]
        liberty = any(match and match.group(1) == master for match in map(LIBERTY_NOTE.match, notes))
        block = blocks[master]
        if counted:
            if abs(counted[0] - block["total"]) > TOLERANCE_MW:
                raise BreakdownError(f"the run counts {master} at {counted[0]} mW, its run in {block['folder']} "
                                     f"gives {block['total']:.4f} mW")
            how = f"counted by the run at its own run's {block['total']:.3f} mW each"
        elif liberty:
            if block_listed != 0.0:
                raise BreakdownError(f"the run counted {master} by its Liberty at {block_listed:.4f} mW, "
                                     "which cannot be told apart from its own run's power")
            how = (f"this run left it at its Liberty power, 0 mW; added here at {block['total']:.3f} mW "
                   f"each from {block['folder']}, the figure that a whole run of this level counts")
        else:
            raise BreakdownError(f"{report_path} does not say how {master} was counted")
        block_rows.append((f"{master} x{copies}", copies, [copies * block[part] for part in
                                                          ("internal", "switching", "leakage", "total")], counted, how))

    # Check the groups against the run's own total
    expected = own_mw + sum(row[2][3] for row in block_rows if row[3])
    if abs(expected - power_mw) > TOLERANCE_MW:
        raise BreakdownError(f"the groups add up to {expected:.4f} mW, the run's power_mw is {power_mw:.4f} mW")
    total_mw = own_mw + sum(row[2][3] for row in block_rows)

    # Print the groups
    title = f"{report.get('top', '?')}: workload power by group, run {arguments.run}"
    lines += [title, "=" * len(title), f"DEF {def_file}", ""]
    header = f"{'group':<34}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}{'share':>8}"
    lines += [header, f"{'':<34}{'':>8}{'mW':>10}{'mW':>11}{'mW':>10}{'mW':>10}{'%':>8}", "-" * len(header)]

    # Round before printing, so that a tiny negative figure shows as 0.000
    def row_line(label, cells, values):
        shown = [round(value, digits) + 0.0 for value, digits in zip(values, (3, 3, 4, 3))]
        return (f"{label:<34}{cells:>8,}{shown[0]:>10.3f}{shown[1]:>11.3f}{shown[2]:>10.4f}{shown[3]:>10.3f}"
                f"{100 * values[3] / total_mw:>8.1f}")

    for group in GROUPS:
        lines.append(row_line(group, sums[group][0], sums[group][1:]))
    for label, copies, values, _, _ in block_rows:
        lines.append(row_line(label, copies, values))
    totals = [sum(sums[group][index] for group in GROUPS) + sum(row[2][index - 1] for row in block_rows)
              for index in range(1, 5)]
    lines.append("-" * len(header))
    lines.append(row_line("total", sum(sums[group][0] for group in GROUPS) + sum(row[1] for row in block_rows),
                          totals))
    lines.append("")
    lines.append(f"power_mw of the run: {power_mw:.3f} mW; this level's own cells: {own_mw:.3f} mW")
    for label, _, _, _, how in block_rows:
        lines.append(f"{label}: {how}")
    lines.append("the run's own grouping: " + ", ".join(
        f"{name} {figure(report, report_path, name + '_power_mw'):.3f} mW"
        for name in ("clock", "sequential", "combinational", "macro")))
    lines.append(f"clock roots: {', '.join(sorted(roots))}; clock pins reached: {sinks['register']} register, "
                 f"{sinks['macro']} memory or block; clock pins on other logic: {len(clock_into_logic)}")
    for pin in sorted(clock_into_logic)[:10]:
        lines.append(f"  clock on logic: {pin}")
    for group in ("registers", "clock network"):
        for label, wanted in (("behind a clock gate", True), ("on an ungated clock", False)):
            cells = [name for name, flag in gated.items() if flag == wanted and group_of[name] == group]
            lines.append(f"{group} {label}: {len(cells)} cells, {sum(power[name][1][3] for name in cells):.3f} mW")
    unclocked = [name for name, group in group_of.items() if group == "registers" and name not in gated]
    lines.append(f"registers that the clock trace does not reach: {len(unclocked)}, "
                 f"{sum(power[name][1][3] for name in unclocked):.3f} mW")

    # Print the cells of the clock network and the delay cells by size
    for group in ("clock network", "delay and hold cells"):
        lines += ["", f"{group} by cell", f"{'cell':<34}{'cells':>8}{'total mW':>10}"]
        for (kind, master), (count, total) in sorted(by_master.items(), key=lambda item: -item[1][1]):
            if kind == group:
                lines.append(f"{master:<34}{count:>8,}{total:>10.3f}")
    hold_buffers = sum(1 for name, group in group_of.items()
                       if group == "delay and hold cells" and not DELAY.match(instances[name]))
    lines.append(f"of them hold repair buffers (named hold<N>) that are no delay cell: {hold_buffers}")

    # Print the registers by unit, their clock pins included
    lines += ["", "registers by unit", f"{'unit':<34}{'cells':>8}{'gated':>8}{'total mW':>10}{'share %':>8}"]
    for unit, (count, total, behind_gate) in sorted(by_unit.items(), key=lambda item: -item[1][1])[:12]:
        lines.append(f"{unit:<34}{count:>8,}{behind_gate:>8,}{total:>10.3f}{100 * total / total_mw:>8.1f}")

    # Walk back from every memory and block input through chains of delay and hold cells
    def chains(targets):
        reach = collections.defaultdict(set)
        for target in targets:
            for pin, net in inputs_of[target]:
                kind = next((label for label, pattern in SRAM_PIN_GROUPS if pattern.match(pin)), "other inputs")
                pending = [net]
                visited = set()
                while pending:
                    current = pending.pop()
                    if current in visited:
                        continue
                    visited.add(current)
                    driver = drivers.get(current, ("", ""))[0]
                    if group_of.get(driver) == "delay and hold cells":
                        reach[driver].add((target, kind))
                        pending.extend(net for _, net in inputs_of[driver])
        return reach

    def cells_line(label, cells):
        return f"{label:<34}{len(cells):>8,}{sum(power[cell][1][3] for cell in cells):>10.3f}"

    memories = sorted(name for name, group in group_of.items() if group == "memories")
    reach = chains(memories)
    lines += ["", "delay and hold cells whose output reaches a memory input through such cells",
              "(a cell that reaches several memories or pin groups counts in each)",
              f"{'memory':<34}{'cells':>8}{'total mW':>10}"]
    for memory in memories:
        lines.append(cells_line(memory, [cell for cell, places in reach.items()
                                         if any(place[0] == memory for place in places)]))
    lines += ["", f"{'memory pin group':<34}{'cells':>8}{'total mW':>10}"]
    for kind in [label for label, _ in SRAM_PIN_GROUPS] + ["other inputs"]:
        lines.append(cells_line(kind, [cell for cell, places in reach.items()
                                       if any(place[1] == kind for place in places)]))
    lines.append(cells_line("all memories, each cell once", list(reach)))
    delay_total = sums["delay and hold cells"]
    lines.append(f"that is {len(reach)} of the {delay_total[0]} delay and hold cells, "
                 f"{sum(power[cell][1][3] for cell in reach):.3f} of their {delay_total[4]:.3f} mW")

    # Count the same for the inputs of hardened blocks
    copies = sorted(name for name, group in group_of.items() if group == "block")
    if copies:
        block_reach = chains(copies)
        lines += ["", "delay and hold cells whose output reaches a hardened block's input through such cells",
                  f"{'block':<34}{'cells':>8}{'total mW':>10}"]
        for copy in copies:
            lines.append(cells_line(copy, [cell for cell, places in block_reach.items()
                                           if any(place[0] == copy for place in places)]))
        lines.append(cells_line("all blocks, each cell once", list(block_reach)))

    progress(f"groups add up to {expected:.4f} mW against the run's {power_mw:.4f} mW")
    return lines


if __name__ == "__main__":
    main()
