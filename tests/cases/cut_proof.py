#!/usr/bin/env python3
# Equivalence proof of a top mutant on a cut of the top

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TABLE = os.path.join(ROOT, "tests/cases/survivor_mutants.json")
CELLS = os.path.join(ROOT, "tests/cases/top_proof_cells.v")
CLOCKS = ("clk", "ctl_clk", "rst_n", "ctl_rst_n", "test_mode")

CONTROL = ["u_core_reset_sync", "u_control_reset_sync", "u_axi_lite", "u_bridge", "u_regfile"]

# Each cut: the instances of the flattened top that it takes, the registers that may differ between the two
# designs, and the helper assertions that make the induction close, which hold from the start or only once
# the first resets have acted. A helper names a register of the design as gold_<path>, and of the mutant as
# gate_<path>, with every other character as an underscore. The helpers are proved with the outputs.
CUTS = {
    "control": {
        "instances": CONTROL,
        "after_reset": True,
        "free": ["u_regfile.target_select"],
        "helpers": [
            ("a request comes only from an idle bridge", "!gold_u_bridge_core_request || gold_u_bridge_core_busy"),
            ("the control port is ready only in its offer states",
             "(!gold_u_axi_lite_axi_arready || gold_u_axi_lite_state == 3'd2) && "
             "(!(gold_u_axi_lite_axi_awready || gold_u_axi_lite_axi_wready) || gold_u_axi_lite_state == 3'd1)"),
            ("a transfer reaches the bridge only while it is idle",
             "!gold_u_axi_lite_request_valid || (!gold_u_bridge_pending && !gold_u_bridge_core_busy)"),
            ("an offered transfer finds the bridge idle",
             "!(gold_u_axi_lite_state == 3'd1 || gold_u_axi_lite_state == 3'd2) || "
             "(!gold_u_bridge_pending && !gold_u_bridge_core_busy && !gold_u_axi_lite_request_valid)"),
            ("the core reset is released with the synchronized one",
             "(!gold_u_core_reset_sync_release1 || gold_u_core_reset_sync_sync1) && "
             "(!gold_u_core_reset_sync_release2 || gold_u_core_reset_sync_sync2)"),
            ("the mutant's select holds the request's address",
             "!(gold_u_bridge_core_request && gold_core_rst_n && gold_u_bridge_held_address != 15'd0) || "
             "gate_u_regfile_target_select == (4'b0001 << (gold_u_bridge_held_address[14] ? "
             "gold_u_bridge_held_address[13:12] : gold_u_bridge_held_address[10:9]))"),
            ("both selects agree wherever an access uses them",
             "!(gold_u_regfile_execute && (gold_u_regfile_target_slice || gold_u_regfile_target_hist)) || "
             "gold_u_regfile_target_select == gate_u_regfile_target_select"),
        ],
    },
    "answer": {
        "after_reset": False,
        "instances": CONTROL + ["u_slice_clock_gate0", "u_slice0.*u_regs", "u_clamp_reg_ready0",
                                "u_clamp_reg_rdata0"],
        "free": ["u_slice0.u_regs.rdata_q", "u_slice0.u_regs.u_answer_gate.u_cell.enable_latched",
                 "u_regfile.slice_answer_rdata"],
        "helpers": [
            ("the slice's answer data agree while it answers",
             "!gold_u_slice0_u_regs_ready_q || gold_u_slice0_u_regs_rdata_q == gate_u_slice0_u_regs_rdata_q"),
            ("the sampled answer data agree after an answer",
             "gold_u_regfile_slice_answer_rdata[63:16] == gate_u_regfile_slice_answer_rdata[63:16] && "
             "(!gold_u_regfile_slice_answer[0] || "
             "gold_u_regfile_slice_answer_rdata[15:0] == gate_u_regfile_slice_answer_rdata[15:0])"),
        ],
    },
}

HARNESS_HEAD = """\
module cut_check;

    // Core clock toggling at every step, control clock rising with every other core edge
    reg clk = 1'b0;
    reg ctl_toggle = 1'b0;
    (* anyconst *) reg ctl_phase;
    wire ctl_clk = ctl_toggle ^ ctl_phase;

    always @($global_clock) begin
        clk <= !clk;
        if (!clk) begin
            ctl_toggle <= !ctl_toggle;
        end
    end

{test_mode_lines}

    // Resets low from the start, then free between clock edges, each held for its edges
    (* anyseq *) reg rst_next;
    (* anyseq *) reg ctl_rst_next;
    reg       rst_n = 1'b0;
    reg       ctl_rst_n = 1'b0;
    reg [7:0] rst_edges = 8'd0;
    reg [7:0] ctl_rst_edges = 8'd0;

    always @($global_clock) begin
        if (clk) begin
            rst_n <= rst_next;
            ctl_rst_n <= ctl_rst_next;
        end
        if (!clk) begin
            rst_edges <= rst_n ? 8'd0 : (rst_edges == 8'hff ? rst_edges : rst_edges + 8'd1);
            if (!ctl_clk) begin
                ctl_rst_edges <= ctl_rst_n ? 8'd0 : (ctl_rst_edges == 8'hff ? ctl_rst_edges : ctl_rst_edges + 8'd1);
            end
        end
    end

    always @(*) begin
        if (!rst_n && rst_edges < {min_edges}) begin
            assume (!rst_next);
        end
        if (!ctl_rst_n && ctl_rst_edges < {min_edges}) begin
            assume (!ctl_rst_next);
        end
    end

    // Both designs start from one arbitrary state, with the resets low
    // The start is told by the step count alone, so an induction that reaches it takes the same start.
    reg [7:0] steps = 8'd0;
    wire      first = steps == 8'd0;
    wire      armed = steps >= {arm_steps};

    always @($global_clock) begin
        if (steps != 8'hff) begin
            steps <= steps + 8'd1;
        end
    end

    always @(*) begin
        if (first) begin
            assume (!clk && !ctl_toggle && !rst_n && !ctl_rst_n && rst_edges == 8'd0 && ctl_rst_edges == 8'd0);
        end
    end
"""

TEST_MODE_FREE = """\
    // Test mode free between clock edges
    (* anyseq *) reg test_next;
    reg test_mode = 1'b0;

    always @($global_clock) begin
        if (clk) begin
            test_mode <= test_next;
        end
    end
"""


def log(message):
    print(f"cut proof {message}", flush=True)


def run(command, log_path, cwd=None):
    with open(log_path, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return [os.path.join(ROOT, path) for path in json.load(handle)["files"]]


def module_ports(il_path, module_name):
    ports = []
    module = None
    with open(il_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["module"]:
                module = words[1]
            if module == module_name and words[:1] == ["wire"] and ("input" in words or "output" in words):
                width = int(words[words.index("width") + 1]) if "width" in words else 1
                ports.append((words[-1].lstrip("\\"), width, "input" in words))
    return ports


# Steps until both first resets have acted: four steps a control clock edge
def arm_steps(min_edges):
    return 4 * min_edges + 4


def escape(name):
    return re.sub(r"\W", "_", name)


# Write the harness: free inputs that change after falling edges, the clocks and resets, the checks
# Each assertion's line is kept with what it checks, to name the one that a failed proof breaks.
def write_harness(path, ports, outputs, registers, cut, test_mode, min_edges, induction):
    if test_mode == "free":
        test_mode_lines = TEST_MODE_FREE
    else:
        test_mode_lines = f"    // Test mode held for the whole run\n    wire test_mode = 1'b{test_mode};\n"
    lines = [HARNESS_HEAD.format(test_mode_lines=test_mode_lines, min_edges=min_edges, arm_steps=arm_steps(min_edges))]
    checks = {}
    connections = []
    for name, width, is_input in ports:
        if not is_input:
            continue
        signal = name[len("in_"):]
        if signal in CLOCKS:
            connections.append((name, signal))
            continue
        wire = escape(signal)
        lines.append(f"    (* anyseq *) reg [{width - 1}:0] next_{wire};")
        lines.append(f"    reg [{width - 1}:0] {wire};")
        lines.append("    always @($global_clock) begin")
        lines.append(f"        if (clk) begin\n            {wire} <= next_{wire};\n        end")
        lines.append("    end")
        lines.append("")
        connections.append((name, wire))

    def check(kind, label, expression):
        lines.append("    always @(*) begin")
        checks[len(lines)] = (kind, label)
        lines.append(f"        assert ({expression});")
        lines.append("    end")

    # Registers alike at the start; outputs alike at every step, and under induction the registers too
    widths = {name: width for name, width, _ in ports}
    for name, width, is_input in ports:
        if is_input or not name.startswith("gold_"):
            continue
        signal = name[len("gold_"):]
        pair = []
        for side in ("gold", "gate"):
            wire = escape(f"{side}_{signal}")
            lines.append(f"    wire [{widths[name] - 1}:0] {wire};")
            connections.append((f"{side}_{signal}", wire))
            pair.append(wire)
        if signal in registers:
            lines.append(f"    always @(*) begin\n        if (first) begin\n            assume ({pair[0]} == {pair[1]});"
                         f"\n        end\n    end")
        if signal in outputs:
            check("output", signal, f"{pair[0]} == {pair[1]}")
        elif induction and signal not in CUTS[cut]["free"]:
            check("register", signal, f"{pair[0]} == {pair[1]}")
    if induction:
        for label, expression in CUTS[cut]["helpers"]:
            check("helper", label, f"!armed || ({expression})" if CUTS[cut]["after_reset"] else expression)
    lines.append("")
    lines.append("    miter u_miter (")
    lines.append(",\n".join(f"        .\\{port} ({wire})" for port, wire in connections))
    lines.append("    );")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    numbers = [1]
    for element in lines:
        numbers.append(numbers[-1] + element.count("\n") + 1)
    return {numbers[index]: check for index, check in checks.items()}


def prove(entry, cut, work, test_mode, min_edges, engine, depth, timeout, mutate):
    name = entry["name"]
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Refuse a mutant outside the cut, whose proof would compare two copies of the design
    instance = ".".join(entry.get("path", []))
    if not any(fnmatch.fnmatchcase(instance, pattern) or fnmatch.fnmatchcase(instance, pattern + ".*")
               for pattern in CUTS[cut]["instances"]):
        log(f"{name}: the mutated instance {instance} is not inside cut {cut}")
        return "error"

    # Write the mutated sources
    if run([sys.executable, mutate, TABLE, name, os.path.join(work, "rtl"), *design_files()],
           os.path.join(work, "mutate.log")) != 0:
        log(f"{name}: the mutant could not be applied, see {work}/mutate.log")
        return "error"
    with open(os.path.join(work, "rtl/files.txt")) as handle:
        mutated = handle.read().split()

    # Cut the same instances from each flattened top, with every signal that crosses the cut as a port
    patterns = [f"swc_top/c:*{instance}.*" for instance in CUTS[cut]["instances"]]
    found = "; ".join(f"select -assert-min 1 {pattern}" for pattern in patterns)
    for side, sources in (("gold", design_files()), ("gate", mutated)):
        script = (f"read_verilog -sv {' '.join(sources)} {CELLS}; hierarchy -check -top swc_top; proc; "
                  f"flatten -noscopeinfo; opt_clean; {found}; select -set cut {' '.join(patterns)}; "
                  f"tee -o {side}.cut select -count @cut; "
                  f"submod -name cut @cut; hierarchy -top cut; rename cut {side}; opt_clean; "
                  f"tee -q -o {side}.ports select -list o:*; "
                  f"tee -q -o {side}.registers select -list t:$*ff* t:$*latch* %u %x:+[Q] w:* %i; "
                  f"expose -dff; opt_clean; tee -o {side}.stat stat; "
                  f"write_rtlil {side}.il")
        if run(["yosys", "-q", "-p", script], os.path.join(work, f"{side}.log"), cwd=work) != 0:
            log(f"{name}: the {side} cut did not elaborate, see {work}/{side}.log")
            return "error"
    gold_ports = module_ports(os.path.join(work, "gold.il"), "\\gold")
    gate_ports = module_ports(os.path.join(work, "gate.il"), "\\gate")
    if sorted(gold_ports) != sorted(gate_ports):
        log(f"{name}: the two cuts have different ports, so they cannot be compared")
        return "error"
    with open(os.path.join(work, "gold.ports")) as handle:
        outputs = {line.strip().split("/", 1)[-1] for line in handle if line.strip()}
    with open(os.path.join(work, "gold.registers")) as handle:
        registers = {line.strip().split("/", 1)[-1] for line in handle if line.strip()}
    registers &= {port for port, _, is_input in gold_ports if not is_input}
    inputs = [port for port, _, is_input in gold_ports if is_input]
    missing = [signal for signal in CLOCKS if signal not in inputs]
    if missing:
        log(f"{name}: {', '.join(missing)} not among the cut's inputs")
        return "error"
    log(f"{name}: cut {cut}, {len(inputs)} inputs, {len(outputs)} outputs compared, {len(registers)} registers "
        f"alike at the start")

    # Build the miter and the harness
    script = "read_rtlil gold.il; read_rtlil gate.il; miter -equiv -make_outputs -flatten gold gate miter; " \
             "hierarchy -top miter; opt_clean; write_rtlil miter.il"
    if run(["yosys", "-q", "-p", script], os.path.join(work, "miter.log"), cwd=work) != 0:
        log(f"{name}: no miter, see {work}/miter.log")
        return "error"
    ports = [port for port in module_ports(os.path.join(work, "miter.il"), "\\miter") if port[0] != "trigger"]
    induction = engine == "induction"
    if induction and CUTS[cut]["after_reset"] and depth <= arm_steps(min_edges) + 1:
        log(f"{name}: an induction over {depth} steps does not reach past the first resets, "
            f"{arm_steps(min_edges)} steps")
        return "error"
    checks = write_harness(os.path.join(work, "harness.sv"), ports, outputs, registers, cut, test_mode, min_edges,
                           induction)
    if induction:
        log(f"{name}: {sum(1 for kind, _ in checks.values() if kind == 'register')} registers and "
            f"{len(CUTS[cut]['helpers'])} helper assertions join the outputs in the induction")
    mode = "bmc" if engine == "bmc" else "prove"
    with open(os.path.join(work, "cut.sby"), "w") as handle:
        handle.write(f"""[options]
mode {mode}
depth {depth}
multiclock on

[engines]
smtbmc yices

[script]
read_rtlil miter.il
read_verilog -formal harness.sv
prep -top cut_check

[files]
miter.il
harness.sv
""")

    # Run the proof
    bound = f"depth {depth} steps" if engine == "bmc" else f"unbounded, induction over {depth} steps"
    start = time.time()
    try:
        status = subprocess.run(["sby", "-f", "cut.sby"], cwd=work, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
        output = status.stdout
    except subprocess.TimeoutExpired:
        log(f"{name}: no answer within {timeout} s, so not proved")
        return "error"
    seconds = time.time() - start
    with open(os.path.join(work, "sby.log"), "w") as handle:
        handle.write(output)
    summary = [line for line in output.splitlines() if "DONE" in line]
    verdict = summary[-1].split("DONE")[-1].strip() if summary else "no result line"
    condition = f"test_mode {test_mode}, resets of at least {min_edges} edges"
    if "(PASS" in verdict:
        log(f"{name}: equal at the cut's outputs, {condition}, {bound}, {seconds:.0f} s")
        return "equal"
    failed = [checks.get(int(line), ("unknown", line)) for line in
              re.findall(r"Assert failed in cut_check: harness\.sv:(\d+)", output)]
    if "(FAIL" in verdict and any(kind == "output" for kind, _ in failed):
        ports_seen = sorted({label for kind, label in failed if kind == "output"})
        reached = re.findall(r"Checking assertions in step (\d+)", output)
        step = f"step {reached[-1]}" if reached else "an unknown step"
        log(f"{name}: differ at {', '.join(ports_seen)} in {step}, {condition}, {seconds:.0f} s; "
            f"trace in {work}/cut/engine_0/")
        return "differ"
    if "(FAIL" in verdict:
        log(f"{name}: no output differs, but these checks failed: "
            f"{'; '.join(f'{kind} {label}' for kind, label in failed)}; {seconds:.0f} s, so not proved")
        return "error"
    log(f"{name}: {verdict}, so not proved; see {work}/sby.log")
    return "error"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cut", choices=sorted(CUTS))
    parser.add_argument("names", nargs="+")
    parser.add_argument("--mutate", required=True, help="the script that writes a mutant's sources")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/cut_proofs"))
    parser.add_argument("--test-mode", choices=["0", "1", "free"], default="0")
    parser.add_argument("--min-edges", type=int, default=4)
    parser.add_argument("--engine", choices=["induction", "bmc"], default="induction")
    parser.add_argument("--depth", type=int, default=60)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect", choices=["equal", "differ"], default="equal")
    args = parser.parse_args()

    with open(TABLE) as handle:
        entries = {entry["name"]: entry for entry in json.load(handle)["mutants"]}
    results = {}
    for name in args.names:
        if name not in entries:
            log(f"{name}: not in {TABLE}")
            results[name] = "error"
            continue
        work = os.path.realpath(os.path.join(args.out, f"{name}-tm{args.test_mode}-r{args.min_edges}"))
        results[name] = prove(entries[name], args.cut, work, args.test_mode, args.min_edges, args.engine,
                              args.depth, args.timeout, args.mutate)

    missed = [name for name, result in results.items() if result != args.expect]
    for name in missed:
        log(f"{name}: {results[name]}, expected {args.expect}")
    log(f"{len(results) - len(missed)} of {len(results)} as expected ({args.expect})")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
