#!/usr/bin/env python3
# Scan shift testbench from the traced chains

import argparse
import json
import re
import sys

from netlist import Level, read_libraries, read_verilog

MARKER = "11010001"
SHIFT_PERIOD_NS = 40


def reference(name, module):
    if re.match(r"^[A-Za-z_]\w*$", name):
        return f"dut.{name}"
    match = re.match(r"^([A-Za-z_]\w*)\[(\d+)\]$", name)
    if match and match.group(1) in module.widths:
        return f"dut.{name}"
    return f"dut.\\{name} "


# The enable of a clamp is the input that does not come from a slice output
def clamp_enable(level, cells, instance):
    enables = []
    for pin in ("A", "B"):
        net = level.net(instance.pins[pin][0])
        for _ in range(16):
            driver = level.driver.get(net)
            if driver is None or driver[0] == "port":
                break
            owner = driver[1]
            inputs = [p for p, d in cells.get(owner.cell, {"pins": {}})["pins"].items() if d == "input"]
            if owner.cell in cells and len(inputs) == 1:
                net = level.net(owner.pins[inputs[0]][0])
                continue
            break
        if driver is None or driver[0] == "port" or driver[1].cell != "swc_slice":
            enables.append(level.net(instance.pins[pin][0]))
    if len(enables) != 1:
        sys.exit(f"scan bench: clamp {instance.name} has {len(enables)} inputs that are not slice outputs")
    return enables[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chains traced from the netlist")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.chains) as handle:
        traced = json.load(handle)
    chains = traced["chains"]
    if not chains:
        sys.exit("scan bench: no chain traced")
    top = read_verilog(arguments.top)[traced["top"]]
    cells, blocks = read_libraries(arguments.liberty, arguments.block)
    level = Level(top, cells, blocks)

    # Find the slice resets and the clamp enables, which must hold while the chains shift
    watched = []
    for instance in top.instances:
        if instance.cell == "swc_slice":
            watched.append((f"{instance.name} reset", instance.pins["rst_n"][0], 1))
    clamps = 0
    for instance in top.instances:
        if re.search(r"u_clamp\w*\.g_low\.g_bit\[\d+\]\.u_and$", instance.name):
            watched.append((f"{instance.name} enable", clamp_enable(level, cells, instance), 1))
            clamps += 1
        elif re.search(r"u_clamp\w*\.g_high\.g_bit\[\d+\]\.u_or$", instance.name):
            watched.append((f"{instance.name} isolate", clamp_enable(level, cells, instance), 0))
            clamps += 1
    if clamps == 0 or len(watched) == clamps:
        sys.exit("scan bench: no clamp or no slice reset found in the top netlist")
    unique = {}
    for what, net, value in watched:
        unique.setdefault(net, (what, value))
    print(f"scan bench: {len(chains)} chains, {clamps} clamps and {len(watched) - clamps} slice resets watched "
          f"on {len(unique)} nets")

    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + len(MARKER) + 4
    lines = []
    lines.append("// Scan shift testbench, written by scripts/scan_bench.py from the traced chains")
    lines.append("`timescale 1ns / 1ps")
    lines.append("module scan_tb;")
    lines.append("    reg clk = 1'b0;")
    lines.append("    reg ctl_clk = 1'b0;")
    lines.append(f"    reg [{count - 1}:0] scan_in = '0;")
    lines.append(f"    wire [{count - 1}:0] scan_out;")
    lines.append("    wire pwr_req;")
    lines.append(f"    integer length [0:{count - 1}];")
    lines.append(f"    reg inverting [0:{count - 1}];")
    lines.append(f"    integer compared [0:{count - 1}];")
    lines.append(f"    integer mismatches [0:{count - 1}];")
    lines.append("    integer cycle;")
    lines.append("    integer chain;")
    lines.append("    integer held_faults;")
    lines.append("    reg [7:0] marker;")
    lines.append("")
    lines.append("    swc_top dut (")
    connections = []
    for port in top.ports:
        if port in ("clk", "ctl_clk", "scan_in", "scan_out", "pwr_req"):
            connections.append(f"        .{port}({port})")
        elif top.directions[port] == "input":
            value = "1'b1" if port in ("rst_n", "ctl_rst_n", "scan_en", "test_mode", "pwr_good") else "'0"
            connections.append(f"        .{port}({value})")
        else:
            connections.append(f"        .{port}()")
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("")
    lines.append("    // Shift both clocks together")
    lines.append(f"    always #{SHIFT_PERIOD_NS // 2} clk = !clk;")
    lines.append(f"    always #{SHIFT_PERIOD_NS // 2} ctl_clk = !ctl_clk;")
    lines.append("")
    lines.append("    // Pattern bit k: a marker, then 0011 repeated")
    lines.append("    function automatic bit pattern(input integer k);")
    lines.append(f"        if (k < {len(MARKER)})")
    lines.append(f"            pattern = marker[{len(MARKER) - 1} - k];")
    lines.append("        else")
    lines.append(f"            pattern = ((k - {len(MARKER)}) % 4) >= 2;")
    lines.append("    endfunction")
    lines.append("")
    lines.append("    // Hold the test controls: pwr_req high, slice resets released, clamps open")
    lines.append("    task automatic check_held();")
    lines.append("        if (pwr_req !== 1'b1) begin")
    lines.append("            held_faults = held_faults + 1;")
    lines.append("            if (held_faults <= 10) $display(\"scan shift: pwr_req %b at %0t\", pwr_req, $time);")
    lines.append("        end")
    for net, (what, value) in unique.items():
        lines.append(f"        if ({reference(net, top)} !== 1'b{value}) begin")
        lines.append("            held_faults = held_faults + 1;")
        lines.append(f"            if (held_faults <= 10) $display(\"scan shift: {what} %b at %0t\", "
                     f"{reference(net, top)}, $time);")
        lines.append("        end")
    lines.append("    endtask")
    lines.append("")
    lines.append("    always @(posedge clk) check_held();")
    lines.append("")
    lines.append("    // Count every change of a held net after the start")
    lines.append("    integer toggles = 0;")
    for net, (what, value) in [("pwr_req", ("pwr_req", 1))] + list(unique.items()):
        name = "pwr_req" if net == "pwr_req" else reference(net, top)
        lines.append(f"    always @({name}) if ($time > 0) begin")
        lines.append("        toggles = toggles + 1;")
        lines.append(f"        if (toggles <= 10) $display(\"scan shift: {what} changed to %b at %0t\", {name}, $time);")
        lines.append("    end")
    lines.append("")
    lines.append("    initial begin")
    lines.append(f"        marker = 8'b{MARKER};")
    lines.append("        held_faults = 0;")
    for chain in chains:
        index = chain["index"]
        lines.append(f"        length[{index}] = {chain['length']};")
        lines.append(f"        inverting[{index}] = 1'b{1 if chain['inverting'] else 0};")
    lines.append(f"        for (chain = 0; chain < {count}; chain = chain + 1) begin")
    lines.append("            compared[chain] = 0;")
    lines.append("            mismatches[chain] = 0;")
    lines.append("        end")
    lines.append(f"        $display(\"scan shift: {count} chains, longest {longest}, {cycles} shift cycles of "
                 f"{SHIFT_PERIOD_NS} ns\");")
    lines.append("")
    lines.append("        // Compare, then drive the next bit, at each falling edge")
    lines.append(f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("            @(negedge clk);")
    lines.append("            check_held();")
    lines.append(f"            for (chain = 0; chain < {count}; chain = chain + 1) begin")
    lines.append(f"                if (cycle >= length[chain] && cycle < 2 * length[chain] + {len(MARKER)}) begin")
    lines.append("                    compared[chain] = compared[chain] + 1;")
    lines.append("                    if (scan_out[chain] !== (pattern(cycle - length[chain]) ^ inverting[chain])) begin")
    lines.append("                        mismatches[chain] = mismatches[chain] + 1;")
    lines.append("                        if (mismatches[chain] <= 3)")
    lines.append("                            $display(\"scan shift: chain %0d bit %0d out %b, expected %b\", chain,")
    lines.append("                                     cycle - length[chain], scan_out[chain],")
    lines.append("                                     pattern(cycle - length[chain]) ^ inverting[chain]);")
    lines.append("                    end")
    lines.append("                end")
    lines.append(f"                scan_in[chain] = (cycle < length[chain] + {len(MARKER)}) ? pattern(cycle) : 1'b0;")
    lines.append("            end")
    lines.append(f"            if (cycle % 500 == 0) $display(\"scan shift: cycle %0d of {cycles}\", cycle);")
    lines.append("        end")
    lines.append("")
    lines.append("        // Report each chain")
    lines.append(f"        for (chain = 0; chain < {count}; chain = chain + 1)")
    lines.append("            $display(\"scan shift: chain %0d, %0d flops, %0d bits compared, %0d mismatches\", chain,")
    lines.append("                     length[chain], compared[chain], mismatches[chain]);")
    lines.append("        $display(\"scan shift: %0d samples with pwr_req low, a slice reset or a clamp engaged, "
                 "%0d changes of them\", held_faults, toggles);")
    lines.append("        begin : verdict")
    lines.append("            integer bad;")
    lines.append("            bad = held_faults + toggles;")
    lines.append(f"            for (chain = 0; chain < {count}; chain = chain + 1)")
    lines.append(f"                if (mismatches[chain] != 0 || compared[chain] != length[chain] + {len(MARKER)})")
    lines.append("                    bad = bad + 1;")
    lines.append("            if (bad == 0)")
    lines.append("                $display(\"SCAN SHIFT PASS\");")
    lines.append("            else")
    lines.append("                $display(\"SCAN SHIFT FAIL\");")
    lines.append("        end")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("endmodule")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan bench: wrote {arguments.output}")


if __name__ == "__main__":
    main()
