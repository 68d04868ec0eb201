#!/usr/bin/env python3
# Scan chains of the top and slice netlists

import argparse
import fnmatch
import json
import sys

from netlist import Level, NetlistError, read_liberty, read_verilog, unateness

SCAN_FLOP_DATA = "SCD"
# First stages of the project's synchronizers (swc_sync, swc_reset_sync), on which no chain may end
FIRST_STAGES = ("*sync.stage1$*", "*reset_sync.release1$*", "*reset_sync.sync1$*")
SEARCH_DEPTH = 256
# Spare cells keep their scan pins tied and stand on no chain
SPARE = "spare_"
WIDE_HOPS = 2


def fail(message):
    print(f"scan chains: {message}")
    print("SCAN CHAINS FAIL")
    sys.exit(1)


class Tracer:
    def __init__(self, cells, blocks, top, slice_name):
        self.cells = cells
        self.blocks = blocks
        self.slice_name = slice_name
        self.levels = {name: Level(module, cells, blocks) for name, module in blocks.items()}
        self.top = self.levels[top]
        self.slice = self.levels.get(slice_name)
        self.slice_chains = {}
        self.clock_roots = {}

    # Find what a net feeds through buffers and inverters, or else through at most two other combinational
    # cells as well: scan data pins, block scan inputs and scan outputs
    def successors(self, level, net):
        return self.search(level, net, 0) or self.search(level, net, WIDE_HOPS)

    def search(self, level, net, wide_hops):
        found = []
        seen = {net}
        frontier = [(net, 1, [], 0)]
        for _ in range(SEARCH_DEPTH):
            following = []
            for current, polarity, path, hops in frontier:
                for kind, owner, pin in level.loads.get(current, []):
                    if kind == "port":
                        if owner == "scan_out":
                            found.append(("out", pin, polarity, path))
                        continue
                    if owner.cell in self.blocks:
                        if pin.startswith("scan_in["):
                            found.append(("block", (owner, pin), polarity, path))
                        continue
                    cell = self.cells.get(owner.cell)
                    if cell is None:
                        continue
                    if cell["sequential"]:
                        if pin == SCAN_FLOP_DATA:
                            found.append(("flop", owner, polarity, path))
                        continue
                    inputs = [p for p, d in cell["pins"].items() if d == "input"]
                    step = 0 if len(inputs) == 1 else 1
                    if hops + step > wide_hops:
                        continue
                    for output, function in cell["functions"].items():
                        sense = unateness(function, pin)
                        if sense is None:
                            continue
                        net_out = level.net(owner.pins[output][0])
                        if net_out in seen:
                            continue
                        seen.add(net_out)
                        following.append((net_out, polarity * sense, path + [owner.name], hops + step))
            frontier = following
            if not frontier:
                break
        return found

    # Follow a clock pin back to a port through buffers, inverters and clock gates
    def clock_root(self, level, net):
        for _ in range(64):
            driver = level.driver.get(level.net(net))
            if driver is None:
                return None
            kind, owner, pin = driver
            if kind == "port":
                return owner
            cell = self.cells.get(owner.cell)
            if cell is None:
                return None
            inputs = [p for p, d in cell["pins"].items() if d == "input"]
            if "CLK" in inputs:
                net = owner.pins["CLK"][0]
            elif len(inputs) == 1:
                net = owner.pins[inputs[0]][0]
            else:
                return None
        return None

    # Walk one chain within a level from a net until it leaves through a port or a block
    def walk(self, level, net, domain):
        elements = []
        polarity = 1
        while True:
            found = self.successors(level, net)
            if len(found) != 1:
                names = ", ".join(describe(item) for item in found) or "nothing"
                raise NetlistError(f"{domain}: after {len(elements)} flops, net {net} reaches {names}")
            kind, target, sense, path = found[0]
            polarity *= sense
            if sense == 0:
                raise NetlistError(f"{domain}: path {' '.join(path)} does not pass data unchanged or inverted")
            if kind == "out":
                return elements, polarity, target, None
            if kind == "block":
                return elements, polarity, None, target
            flop = target
            clock = self.clock_root(level, flop.pins["CLK"][0])
            elements.append({"name": flop.name, "clock": clock})
            outputs = [p for p in ("Q", "Q_N") if p in flop.pins]
            if len(outputs) != 1:
                raise NetlistError(f"{domain}: flop {flop.name} drives {outputs or 'no output'}")
            if outputs[0] == "Q_N":
                polarity = -polarity
            net = level.net(flop.pins[outputs[0]][0])
            if len(elements) > 100000:
                raise NetlistError(f"{domain}: chain does not end")

    # Chains of the slice, from each of its scan inputs
    def slice_chain(self, pin):
        if pin not in self.slice_chains:
            elements, polarity, out, block = self.walk(self.slice, pin, f"{self.slice_name} {pin}")
            if block is not None or out is None:
                raise NetlistError(f"{self.slice_name} {pin}: chain does not end at a scan output")
            self.slice_chains[pin] = (elements, polarity, out)
        return self.slice_chains[pin]

    # Chains of the top, descending into each slice that a chain enters
    def top_chain(self, index):
        net = f"scan_in[{index}]"
        chain = []
        polarity = 1
        domain = f"chain {index}"
        for _ in range(16):
            elements, sense, out, block = self.walk(self.top, net, domain)
            chain.extend({**element, "block": None} for element in elements)
            polarity *= sense
            if out is not None:
                return chain, polarity, out
            instance, pin = block
            inner, inner_polarity, inner_out = self.slice_chain(pin)
            chain.extend({**element, "block": instance.name} for element in inner)
            polarity *= inner_polarity
            bit = self.blocks[self.slice_name].port_bits("scan_out").index(inner_out)
            net = self.top.net(instance.pins["scan_out"][bit])
        raise NetlistError(f"{domain}: passes through more than 16 blocks")


def describe(item):
    kind, target, _, _ = item
    if kind == "flop":
        return f"flop {target.name}"
    if kind == "block":
        return f"{target[0].name}/{target[1]}"
    return f"port {target}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, required=True, help="scan inputs of the top")
    parser.add_argument("--clock", action="append", default=[],
                        help="block:clock of each chain in order, such as u_slice0:clk or swc_top:ctl_clk")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.clock and len(arguments.clock) != arguments.chains:
        fail(f"{len(arguments.clock)} chain clocks given for {arguments.chains} chains")

    # Read the cells and the netlists
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    blocks = {}
    for path in arguments.block + [arguments.top]:
        blocks.update(read_verilog(path))
    top_name = list(read_verilog(arguments.top))[0]
    slice_name = next((name for name in blocks if name != top_name), None)
    print(f"scan chains: {top_name} with blocks {sorted(n for n in blocks if n != top_name)}")

    # Trace each chain from its scan input
    tracer = Tracer(cells, {name: blocks[name] for name in blocks}, top_name, slice_name)
    report = []
    chains = []
    problems = []
    for index in range(arguments.chains):
        try:
            chain, polarity, out = tracer.top_chain(index)
        except NetlistError as error:
            problems.append(f"chain {index} broken: {error}")
            continue
        clocks = sorted({f"{e['block'] or top_name}:{e['clock']}" for e in chain})
        blocks_used = sorted({e["block"] or top_name for e in chain})
        print(f"scan chains: chain {index} scan_in[{index}] to {out}, {len(chain)} flops, "
              f"{'inverting' if polarity < 0 else 'not inverting'}, clocks {', '.join(clocks)}")
        if out != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {out}, not scan_out[{index}]")
        if len(chain) == 0:
            problems.append(f"chain {index} holds no flop")
        if len(blocks_used) > 1:
            problems.append(f"chain {index} crosses {', '.join(blocks_used)}")
        if len({e["clock"] for e in chain}) > 1:
            problems.append(f"chain {index} has flops on {', '.join(clocks)}")
        if arguments.clock and clocks != [arguments.clock[index]]:
            problems.append(f"chain {index} runs on {', '.join(clocks)}, not {arguments.clock[index]}")
        chains.append(chain)
        report.append({"index": index, "length": len(chain), "inverting": polarity < 0, "output": out,
                       "clocks": clocks, "first": chain[0]["name"] if chain else None,
                       "last": chain[-1]["name"] if chain else None})

    # No chain ends on the first stage of a synchronizer
    first_stages = [i.name for module in blocks.values() for i in module.instances
                    if any(fnmatch.fnmatchcase(i.name, pattern) for pattern in FIRST_STAGES)]
    print(f"scan chains: {len(first_stages)} synchronizer first stages")
    if not first_stages:
        problems.append("no synchronizer first stage found by name")
    for chain in report:
        if chain["last"] in first_stages:
            problems.append(f"chain {chain['index']} ends on the synchronizer first stage {chain['last']}")

    # Every scan flop of the top and of each slice instance stands on exactly one chain, the spare flops aside
    scan_flops = {name: sum(1 for i in blocks[name].instances if "SCD" in i.pins and not i.name.startswith(SPARE))
                  for name in blocks}
    slices = [i.name for i in blocks[top_name].instances if i.cell == slice_name]
    for owner, cell in [(top_name, top_name)] + [(name, slice_name) for name in slices]:
        names = [e["name"] for c in chains for e in c if (e["block"] or top_name) == owner]
        if len(names) != len(set(names)):
            problems.append(f"{owner}: a flop stands on two chains")
        if len(set(names)) != scan_flops[cell]:
            problems.append(f"{owner}: {len(set(names))} of its {scan_flops[cell]} scan flops stand on a chain")
    with open(arguments.output, "w") as handle:
        json.dump({"top": top_name, "chains": report, "scan_flops": scan_flops}, handle, indent=1)
    for name, count in scan_flops.items():
        print(f"scan chains: {name} holds {count} scan flops")
    for problem in problems:
        print(f"scan chains: {problem}")
    if problems:
        print("SCAN CHAINS FAIL")
        sys.exit(1)
    print(f"SCAN CHAINS PASS: {len(report)} chains, lengths {' '.join(str(c['length']) for c in report)}")


if __name__ == "__main__":
    main()
