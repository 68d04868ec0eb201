#!/usr/bin/env python3
# Reset paths to memory controls and clock crossings

import argparse
import fnmatch
import itertools
import re
import sys

from netlist import Level, NetlistError, evaluate, read_libraries, read_verilog

ASYNC_PINS = ("RESET_B", "SET_B")
CLOCK_GATE_OUTPUT = "GCLK"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized top netlist")
    parser.add_argument("--liberty", action="append", required=True, help="cell and memory Liberty files")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block, for its ports")
    parser.add_argument("--block-reset", action="append", default=[],
                        help="BLOCK:PIN, an input that clears the block's registers at once")
    parser.add_argument("--reset", action="append", required=True, help="reset input port")
    parser.add_argument("--synchronized", action="append", required=True,
                        help="instance pattern of the last stage of a reset synchronizer")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in the functional modes")
    arguments = parser.parse_args()

    # Read the netlist, the cells and the blocks
    cells, blocks = read_libraries(arguments.liberty, arguments.block)
    modules = read_verilog(arguments.netlist)
    if len(modules) != 1:
        sys.exit(f"reset paths: {arguments.netlist} holds {len(modules)} modules, expected the top alone")
    top = next(iter(modules.values()))
    try:
        level = Level(top, cells, blocks)
    except NetlistError as error:
        sys.exit(f"reset paths: {error}")
    block_resets = {}
    for entry in arguments.block_reset:
        name, pin = entry.split(":")
        if name not in blocks or pin not in blocks[name].ports:
            sys.exit(f"reset paths: block reset {entry} names no block port")
        block_resets.setdefault(name, set()).add(pin)
    for instance in top.instances:
        if instance.cell not in cells and instance.cell not in blocks:
            sys.exit(f"reset paths: cell {instance.cell} of {instance.name} has no Liberty or block netlist")
    print(f"reset paths: read {len(top.instances)} instances of {top.name}")

    check = Checker(top, level, cells, blocks, block_resets)
    check.propagate_constants(arguments.constant)
    check.find_clocks()
    check.find_crossings()
    check.find_synchronized(arguments.synchronized)
    check.find_asynchronous(arguments.reset)
    violations = check.trace()
    check.report(violations)
    if violations:
        sys.exit(1)
    print("PASS no memory control, crossing register or register feeding one is reached from an "
          "asynchronously reset register without a register on the synchronized reset in between")


class Checker:
    def __init__(self, top, level, cells, blocks, block_resets):
        self.top = top
        self.level = level
        self.cells = cells
        self.blocks = blocks
        self.block_resets = block_resets
        self.constants = {}
        self.sensitivity = {}

    # Sort an instance's pin by what it does
    def kind(self, instance):
        if instance.cell in self.blocks:
            return "block"
        cell = self.cells[instance.cell]
        if not instance.cell.startswith("sg13g2_"):
            return "memory"
        if not cell["sequential"]:
            return "logic"
        if CLOCK_GATE_OUTPUT in cell["pins"]:
            return "clock_gate"
        return "register"

    def pin_role(self, instance, pin):
        kind = self.kind(instance)
        base = pin.split("[")[0]
        if kind == "block":
            if base in self.block_resets.get(instance.cell, ()):
                return "async"
            return "clock" if base == "clk" else "data"
        if kind == "memory":
            return "clock" if "CLK" in base else "data"
        if kind == "clock_gate":
            return "clock" if base == "CLK" else "data"
        if base in ASYNC_PINS:
            return "async"
        if base in ("CLK", "GATE", "GATE_N"):
            return "clock"
        if "SCE" in instance.pins and base in ("D", "SCD", "SCE"):
            scan = self.constants.get(self.level.net(instance.pins["SCE"][0]))
            if base == "SCE" and scan is not None or base == "SCD" and scan == 0 or base == "D" and scan == 1:
                return "idle"
        return "data"

    def outputs(self, instance):
        names = []
        for pin, bits in instance.pins.items():
            for name, net in self.pin_nets(instance, pin):
                if self.direction(instance, name) == "output":
                    names.append((name, net))
        return names

    def pin_nets(self, instance, pin):
        bits = instance.pins[pin]
        if len(bits) == 1:
            return [(pin, self.level.net(bits[0]))]
        if instance.cell in self.blocks:
            names = self.blocks[instance.cell].port_bits(pin)
        else:
            names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
        return [(name, self.level.net(net)) for name, net in zip(names, bits)]

    def direction(self, instance, pin):
        base = pin.split("[")[0]
        if instance.cell in self.blocks:
            return self.blocks[instance.cell].directions.get(base)
        pins = self.cells[instance.cell]["pins"]
        return pins.get(pin, pins.get(base))

    # Hold tie cells, literals and the given ports at their values, and carry them through the logic
    def propagate_constants(self, settings):
        for setting in settings:
            port, value = setting.split("=")
            if port not in self.top.ports:
                sys.exit(f"reset paths: constant {setting} names no port")
            for bit in self.top.port_bits(port):
                self.constants[self.level.net(bit)] = int(value)
        for net in list(self.level.loads):
            if net in ("1'b0", "1'b1"):
                self.constants[net] = int(net[-1])
        changed = True
        while changed:
            changed = False
            for instance in self.top.instances:
                if self.kind(instance) != "logic":
                    continue
                functions = self.cells[instance.cell]["functions"]
                for name, net in self.outputs(instance):
                    if net in self.constants or name not in functions:
                        continue
                    value = self.constant_output(instance, functions[name])
                    if value is not None:
                        self.constants[net] = value
                        changed = True
        print(f"reset paths: {len(self.constants)} constant nets in the functional modes")

    def input_values(self, instance):
        values = {}
        for pin in instance.pins:
            for name, net in self.pin_nets(instance, pin):
                if self.direction(instance, name) == "input" and net in self.constants:
                    values[name] = self.constants[net]
        return values

    def constant_output(self, instance, function):
        names = sorted(set(re.findall(r"\b([A-Za-z_]\w*)\b", function)))
        known = self.input_values(instance)
        free = [name for name in names if name not in known]
        results = set()
        for combination in itertools.product((0, 1), repeat=len(free)):
            results.add(int(evaluate(function, {**known, **dict(zip(free, combination))})))
            if len(results) > 1:
                return None
        return results.pop()

    # Whether a change on one input of a logic cell can reach the output, with the constants held
    def sensitive(self, instance, pin, output):
        function = self.cells[instance.cell]["functions"].get(output)
        if function is None:
            return False
        known = self.input_values(instance)
        key = (instance.cell, pin, output, tuple(sorted(known.items())))
        if key not in self.sensitivity:
            names = sorted(set(re.findall(r"\b([A-Za-z_]\w*)\b", function)))
            free = [name for name in names if name not in known and name != pin]
            found = False
            if pin in names and pin not in known:
                for combination in itertools.product((0, 1), repeat=len(free)):
                    values = {**known, **dict(zip(free, combination))}
                    if evaluate(function, {**values, pin: 0}) != evaluate(function, {**values, pin: 1}):
                        found = True
                        break
            self.sensitivity[key] = found
        return self.sensitivity[key]

    # Loads of a net, each as an instance and its pin
    def loads(self, net):
        for entry in self.level.loads.get(net, []):
            if entry[0] == "cell":
                yield entry[1], entry[2]

    def logic_outputs(self, instance, pin):
        for name, net in self.outputs(instance):
            if net not in self.constants and self.sensitive(instance, pin, name):
                yield net

    # Nets reached from a net through logic alone, and the sequential pins at their ends
    def fanout(self, start):
        nets = {start}
        ends = []
        work = [start]
        while work:
            net = work.pop()
            for instance, pin in self.loads(net):
                if self.kind(instance) == "logic":
                    for output in self.logic_outputs(instance, pin):
                        if output not in nets:
                            nets.add(output)
                            work.append(output)
                else:
                    ends.append((instance, pin))
        return nets, ends

    # Clock of each register and memory: the port its clock pin comes from, through buffers and gates
    def find_clocks(self):
        self.clock = {}
        for instance in self.top.instances:
            if self.kind(instance) == "logic":
                continue
            ports = set()
            for pin in instance.pins:
                for name, net in self.pin_nets(instance, pin):
                    if self.direction(instance, name) == "input" and self.pin_role(instance, name) == "clock" \
                            and net not in self.constants:
                        ports.add(self.clock_source(net))
            if len(ports) > 1:
                sys.exit(f"reset paths: {instance.name} is clocked from {sorted(ports)}")
            if ports:
                self.clock[instance.name] = ports.pop()
        counts = {}
        for port in self.clock.values():
            counts[port] = counts.get(port, 0) + 1
        print("reset paths: clocked instances by clock: " + ", ".join(f"{port} {count}" for port, count in sorted(counts.items())))

    def clock_source(self, net):
        seen = 0
        while seen < 200:
            seen += 1
            driver = self.level.driver.get(net)
            if driver is None:
                sys.exit(f"reset paths: clock net {net} has no driver")
            if driver[0] == "port":
                return driver[1]
            instance = driver[1]
            kind = self.kind(instance)
            if kind == "clock_gate":
                net = self.level.net(instance.pins["CLK"][0])
            elif kind == "logic":
                inputs = [n for pin in instance.pins for name, n in self.pin_nets(instance, pin)
                          if self.direction(instance, name) == "input" and n not in self.constants]
                if len(inputs) != 1:
                    sys.exit(f"reset paths: clock net {net} passes {instance.cell} {instance.name} with {len(inputs)} free inputs")
                net = inputs[0]
            else:
                sys.exit(f"reset paths: clock net {net} comes from {instance.cell} {instance.name}")
        sys.exit(f"reset paths: clock net {net} does not reach a port")

    # Registers whose outputs reach a register or memory on the other clock, and the registers feeding them
    def find_crossings(self):
        registers = [i for i in self.top.instances if self.kind(i) == "register" and i.name in self.clock]
        self.ends = {}
        for instance in registers:
            ends = []
            for name, net in self.outputs(instance):
                ends.extend(self.fanout(net)[1])
            self.ends[instance.name] = [(i, p) for i, p in ends if self.pin_role(i, p) == "data"]
        self.crossing = set()
        for instance in registers:
            domain = self.clock[instance.name]
            if any(self.clock.get(i.name, domain) != domain for i, p in self.ends[instance.name]):
                self.crossing.add(instance.name)
        self.feeding = set()
        for instance in registers:
            if any(i.name in self.crossing for i, p in self.ends[instance.name]):
                self.feeding.add(instance.name)
        self.feeding -= self.crossing
        if not self.crossing:
            sys.exit("reset paths: no register crosses between the clocks, so the netlist cannot be the top's")
        print(f"reset paths: {len(self.crossing)} crossing registers, {len(self.feeding)} registers feeding them")
        for name in sorted(self.crossing)[:4]:
            print(f"reset paths:   crossing {name} ({self.clock[name]})")

    # Registers on a synchronized reset: their clear or data cone holds the last synchronizer stage
    def find_synchronized(self, patterns):
        sources = []
        for pattern in patterns:
            matched = [i for i in self.top.instances if self.kind(i) == "register" and fnmatch.fnmatchcase(i.name, pattern)]
            if len(matched) != 1:
                sys.exit(f"reset paths: synchronizer pattern {pattern} matches {len(matched)} registers, not 1")
            sources.append(matched[0])
        self.synchronized = set()
        for source in sources:
            for name, net in self.outputs(source):
                for instance, pin in self.fanout(net)[1]:
                    if self.pin_role(instance, pin) in ("data", "async"):
                        self.synchronized.add(instance.name)
        print(f"reset paths: {len(self.synchronized)} registers and memories on a synchronized reset")

    # Registers cleared or set from a reset port between clock edges
    def find_asynchronous(self, ports):
        self.asynchronous = {}
        work = []
        for port in ports:
            if port not in self.top.ports:
                sys.exit(f"reset paths: reset {port} names no port")
            work.extend(self.level.net(bit) for bit in self.top.port_bits(port))
        seen = set(work)
        while work:
            nets, ends = self.fanout(work.pop())
            for instance, pin in ends:
                if self.pin_role(instance, pin) != "async" or instance.name in self.asynchronous:
                    continue
                self.asynchronous[instance.name] = instance
                for name, net in self.outputs(instance):
                    if net not in seen and net not in self.constants:
                        seen.add(net)
                        work.append(net)
        if not self.asynchronous:
            sys.exit("reset paths: no register takes a reset port at once; the isolation registers must")
        print(f"reset paths: {len(self.asynchronous)} asynchronously reset registers and blocks")

    # Follow each asynchronously reset register's output to the pins that must not see it
    def trace(self):
        protected_registers = self.crossing | self.feeding
        violations = {}
        for source in sorted(self.asynchronous):
            start = [net for name, net in self.outputs(self.asynchronous[source]) if net not in self.constants]
            seen = set(start)
            work = list(start)
            while work:
                nets, ends = self.fanout(work.pop())
                for instance, pin in ends:
                    role = self.pin_role(instance, pin)
                    kind = self.kind(instance)
                    what = None
                    if role in ("clock", "idle"):
                        continue
                    if kind == "memory":
                        if not re.search(r"DIN|BM", pin):
                            what = "memory control"
                    elif kind == "clock_gate":
                        what = "clock gate enable"
                    elif kind == "block" and role == "async":
                        what = "block reset"
                    elif kind == "register" and role == "data" and instance.name in protected_registers:
                        what = "crossing register" if instance.name in self.crossing else "register feeding a crossing"
                    if what is not None:
                        violations.setdefault((what, f"{instance.name}/{pin}"), set()).add(source)
                        continue
                    if kind != "register" or (role == "data" and instance.name in self.synchronized):
                        continue
                    for name, net in self.outputs(instance):
                        if net not in seen and net not in self.constants:
                            seen.add(net)
                            work.append(net)
        return violations

    def report(self, violations):
        pins = self.count_protected()
        print("reset paths: pins checked: " + ", ".join(f"{what} {count}" for what, count in sorted(pins.items())))
        by_kind = {}
        for (what, pin), sources in violations.items():
            by_kind.setdefault(what, []).append((pin, sources))
        for what in sorted(by_kind):
            entries = sorted(by_kind[what])
            print(f"FAIL {what}: {len(entries)} pins reached from asynchronously reset registers")
            for pin, sources in entries[:8]:
                shown = ", ".join(sorted(sources)[:3])
                more = f" and {len(sources) - 3} more" if len(sources) > 3 else ""
                print(f"FAIL   {pin} from {shown}{more}")

    def count_protected(self):
        counts = {}
        for instance in self.top.instances:
            kind = self.kind(instance)
            for pin in instance.pins:
                for name, net in self.pin_nets(instance, pin):
                    if self.direction(instance, name) != "input" or net in self.constants:
                        continue
                    role = self.pin_role(instance, name)
                    what = None
                    if kind == "memory" and role == "data" and not re.search(r"DIN|BM", name):
                        what = "memory control"
                    elif kind == "clock_gate" and role == "data":
                        what = "clock gate enable"
                    elif kind == "block" and role == "async":
                        what = "block reset"
                    elif kind == "register" and role == "data" and instance.name in self.crossing:
                        what = "crossing register"
                    elif kind == "register" and role == "data" and instance.name in self.feeding:
                        what = "register feeding a crossing"
                    if what:
                        counts[what] = counts.get(what, 0) + 1
        for what in ("memory control", "crossing register", "register feeding a crossing"):
            if not counts.get(what):
                sys.exit(f"reset paths: no {what} pin found to check")
        return counts


if __name__ == "__main__":
    main()
