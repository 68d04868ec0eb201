#!/usr/bin/env python3
# Reset proof of a slice mutant

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TABLE = os.path.join(ROOT, "tests/cases/survivor_mutants.json")
CELLS = os.path.join(ROOT, "tests/cases/reset_proof_cells.v")
MUTATE = os.path.join(ROOT, "tools/eqcheck/mutate.py")
MEMORIES = ["u_winmem0.u_macro", "u_winmem1.u_macro"]
FLOPS = {"$dff", "$adff", "$dffe", "$adffe", "$dlatch", "$sdff", "$sdffe", "$aldff"}

HARNESS_HEAD = """\
module reset_check;

    // Clock toggling at every step of the proof
    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    // Reset held for a chosen number of rising edges, released after a falling one
    (* anyconst *) reg [7:0] reset_edges;
    reg [7:0] edges = 8'd0;
    reg       rst_n = 1'b0;

    always @(*) begin
        assume (reset_edges >= {min_edges} && reset_edges <= {max_edges});
    end

    always @($global_clock) begin
        if (!clk && edges != 8'hff) begin
            edges <= edges + 8'd1;
        end
        if (clk) begin
            rst_n <= edges >= reset_edges;
        end
    end

    // Test mode either way for the whole run
    (* anyconst *) reg test_mode;

    // Both designs start alike but for the mutated register
    reg first = 1'b1;

    always @($global_clock) begin
        first <= 1'b0;
    end
"""

HARNESS_TAIL = """\
    // No memory access in either design while the reset is held, from its first rising edge on
    // The memory test engine takes the reset at a clock edge, so an access that it had set up before the
    // reset can still be made at that edge.
    always @(*) begin
        if (!rst_n && edges != 8'd0) begin
{memory_asserts}
        end
    end

    // Both designs alike when the reset ends
    reg released = 1'b0;

    always @($global_clock) begin
        released <= rst_n;
    end

    always @(*) begin
        if (rst_n && !released) begin
            assert (!trigger);
        end
    end

    // The release is reached
    always @(*) begin
        cover (rst_n);
    end

endmodule
"""


def log(message):
    print(f"reset proof {message}", flush=True)


def run(command, log_path, cwd=None):
    with open(log_path, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return [os.path.join(ROOT, path) for path in json.load(handle)["files"]]


def miter_ports(miter_il):
    ports = []
    module = None
    with open(miter_il) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["module"]:
                module = words[1]
            if module == "\\miter" and words[:1] == ["wire"] and ("input" in words or "output" in words):
                width = int(words[words.index("width") + 1]) if "width" in words else 1
                ports.append((words[-1].lstrip("\\"), width, "input" in words))
    return ports


# Write the harness: free inputs that change after falling edges, the reset sequence and the checks
def write_harness(path, ports, registers, entry, min_edges, max_edges, free_inputs):
    held = {} if free_inputs else entry.get("reset_inputs", {})
    lines = [HARNESS_HEAD.format(min_edges=min_edges, max_edges=max_edges)]
    connections = []
    for name, width, is_input in ports:
        if not is_input:
            continue
        signal = name[len("in_"):]
        wire = re.sub(r"\W", "_", signal)
        if signal in ("clk", "rst_n", "test_mode"):
            connections.append((name, signal))
            continue
        lines.append(f"    (* anyseq *) reg [{width - 1}:0] next_{wire};")
        lines.append(f"    reg [{width - 1}:0] {wire};")
        lines.append("    always @($global_clock) begin")
        lines.append(f"        if (clk) begin\n            {wire} <= next_{wire};\n        end")
        lines.append("    end")
        if signal in held:
            lines.append(f"    always @(*) begin\n        if (!rst_n) begin\n"
                         f"            assume ({wire} == {width}'d{held[signal]});\n        end\n    end")
        lines.append("")
        connections.append((name, wire))

    # Memory enables of both designs, taken from the miter outputs
    memory_asserts = []
    for memory in MEMORIES:
        for pin in ("A_MEN", "A_BIST_MEN"):
            for side in ("gold", "gate"):
                port = f"{side}_{memory}.{pin}"
                wire = re.sub(r"\W", "_", port)
                lines.append(f"    wire {wire};")
                connections.append((port, wire))
                memory_asserts.append(f"            assert (!{wire});")
    # Every other register alike at the start
    for register in registers:
        if register == entry["register"]:
            continue
        width = dict((name, width) for name, width, _ in ports)[f"gold_{register}"]
        pair = []
        for side in ("gold", "gate"):
            wire = re.sub(r"\W", "_", f"{side}_{register}")
            lines.append(f"    wire [{width - 1}:0] {wire};")
            connections.append((f"{side}_{register}", wire))
            pair.append(wire)
        lines.append(f"    always @(*) begin\n        if (first) begin\n            assume ({pair[0]} == {pair[1]});"
                     f"\n        end\n    end")
    lines.append("    wire trigger;")
    connections.append(("trigger", "trigger"))
    lines.append("")
    lines.append("    miter u_miter (")
    lines.append(",\n".join(f"        .\\{port} ({wire})" for port, wire in connections))
    lines.append("    );")
    lines.append("")
    lines.append(HARNESS_TAIL.format(memory_asserts="\n".join(memory_asserts)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Share every register outside the mutated register's fan-out cone between the two designs
# The cone stops at registers with an asynchronous reset, which hold their reset value while the reset is
# held. A register outside it starts alike in both and, until the reset ends, its next value never depends
# on the cone, so it stays alike. Sharing it lets the identical logic behind it merge, which the solver
# could not prove equal in time. The model is exact only up to the end of the reset, where it is checked.
def share_registers(miter_il, cone, registers):
    with open(miter_il) as handle:
        lines = handle.read().splitlines()
    cells = {}
    start = None
    for number, line in enumerate(lines):
        if line.startswith("  cell "):
            start = number
        elif start is not None and line == "  end":
            words = lines[start].split()
            ports = {}
            for text in lines[start + 1:number]:
                parts = text.split()
                if parts[:1] == ["connect"]:
                    ports[parts[1]] = " ".join(parts[2:])
            if words[1] == "$adff" and ports.get("\\ARST") != "\\in_rst_n":
                raise ValueError(f"{words[2]} takes another reset than rst_n, so the cone cannot stop there")
            if words[1] in FLOPS and ports.get("\\Q", "").startswith(("\\gold.", "\\gate.")):
                cells[ports["\\Q"]] = (start, number, words[1], lines[start + 1:number])
            start = None

    # Drop the mutant's copy of each shared register and drive its output from the original's
    dropped = set()
    joins = []
    for register in registers:
        gold = cells.get(f"\\gold.{register}")
        gate = cells.get(f"\\gate.{register}")
        if register in cone or gold is None or gate is None or gold[2] != gate[2]:
            continue
        parameters = [text for text in gold[3] if text.split()[:1] == ["parameter"]]
        if parameters != [text for text in gate[3] if text.split()[:1] == ["parameter"]]:
            continue
        dropped.update(range(gate[0] - 1 if lines[gate[0] - 1].startswith("  attribute") else gate[0], gate[1] + 1))
        joins.append(f"  connect \\gate.{register} \\gold.{register}")
    kept = [line for number, line in enumerate(lines) if number not in dropped]
    position = max(number for number, line in enumerate(kept) if line == "end")
    kept[position:position] = joins
    with open(miter_il, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    return len(joins)


def prove(entry, work, min_edges, max_edges, depth, timeout, free_inputs):
    name = entry["name"]
    tag = re.sub(r"\W", "_", name)
    copy = f"swc_slice__{tag}"
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Write the mutated sources, the slice copy among them
    if run([sys.executable, MUTATE, TABLE, name, os.path.join(work, "rtl"), *design_files()],
           os.path.join(work, "mutate.log")) != 0:
        log(f"{name}: the mutant could not be applied, see {work}/mutate.log")
        return "error"
    with open(os.path.join(work, "rtl/files.txt")) as handle:
        sources = handle.read().split()
    if not any(os.path.basename(path) == f"{copy}.v" for path in sources):
        log(f"{name}: no mutated slice {copy}, so the mutant is not inside the slice")
        return "error"

    # Flatten each design, with every register and every memory pin as a port
    read = f"read_verilog -sv {' '.join(sources)} {CELLS}"
    for side, module in (("gold", "swc_slice"), ("gate", copy)):
        script = (f"{read}; hierarchy -check -top {module}; proc; flatten; opt_clean -purge; rename {module} {side}; "
                  f"tee -q -o {side}.ports select -list o:*; expose -dff; "
                  f"tee -q -o {side}.cone select -list w:{entry.get('register', 'none')} %co*:-$adff; expose -evert t:RM_IHPSG13_1P_256x64_c2_bm_bist; opt_clean -purge; "
                  f"tee -o {side}.stat stat; write_rtlil {side}.il")
        if run(["yosys", "-q", "-p", script], os.path.join(work, f"{side}.log"), cwd=work) != 0:
            log(f"{name}: the {side} design did not elaborate, see {work}/{side}.log")
            return "error"

    # Compare every port of the two, registers and memory pins included
    script = "read_rtlil gold.il; read_rtlil gate.il; miter -equiv -make_outputs -flatten gold gate miter; " \
             "hierarchy -top miter; write_rtlil miter.il"
    if run(["yosys", "-q", "-p", script], os.path.join(work, "miter.log"), cwd=work) != 0:
        log(f"{name}: no miter, see {work}/miter.log")
        return "error"
    ports = miter_ports(os.path.join(work, "miter.il"))
    compared = sum(1 for port, _, is_input in ports if not is_input and port.startswith("gold_"))
    with open(os.path.join(work, "gold.ports")) as handle:
        slice_outputs = {line.strip().split("/", 1)[-1] for line in handle if line.strip()}
    registers = [port[len("gold_"):] for port, _, is_input in ports
                 if not is_input and port.startswith("gold_") and "u_macro." not in port
                 and port[len("gold_"):] not in slice_outputs]
    if entry.get("register") not in registers:
        log(f"{name}: the mutated register {entry.get('register')} is not among the {len(registers)} registers")
        return "error"
    log(f"{name}: {compared} ports compared, {len(registers)} of them registers, the memory pins among the rest")

    # Share the registers outside the cone, then merge the logic that has become identical
    cone = set()
    for side in ("gold", "gate"):
        with open(os.path.join(work, f"{side}.cone")) as handle:
            cone.update(line.strip().split("/", 1)[-1] for line in handle if line.strip())
    cone_registers = [register for register in registers if register in cone]
    try:
        shared = share_registers(os.path.join(work, "miter.il"), cone, registers)
    except ValueError as error:
        log(f"{name}: {error}")
        return "error"
    merge = "opt_expr; opt_merge -share_all; opt_clean; " * 8
    script = f"read_rtlil miter.il; hierarchy -top miter; {merge} tee -o merged.stat stat; write_rtlil miter.il"
    if run(["yosys", "-q", "-p", script], os.path.join(work, "merge.log"), cwd=work) != 0:
        log(f"{name}: the shared registers did not merge, see {work}/merge.log")
        return "error"
    log(f"{name}: {len(cone_registers)} registers in the fan-out cone of {entry['register']}, "
        f"{shared} shared outside it, which stops at registers with a reset")

    write_harness(os.path.join(work, "harness.sv"), ports, registers, entry, min_edges, max_edges, free_inputs)
    for signal, value in ({} if free_inputs else entry.get("reset_inputs", {})).items():
        log(f"{name}: {signal} taken as {value} while the reset is held, as the top drives it")
    with open(os.path.join(work, "reset.sby"), "w") as handle:
        handle.write(f"""[options]
mode bmc
depth {depth}
multiclock on

[engines]
smtbmc yices

[script]
read_rtlil miter.il
read_verilog -formal harness.sv
prep -top reset_check

[files]
miter.il
harness.sv
""")

    # Prove to the fixed depth
    start = time.time()
    try:
        status = subprocess.run(["sby", "-f", "reset.sby"], cwd=work, stdout=subprocess.PIPE,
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
    if "(PASS" in verdict:
        log(f"{name}: equal at the release of every reset of {min_edges} to {max_edges} edges, "
            f"depth {depth} steps, {seconds:.0f} s")
        return "equal"
    if "(FAIL" in verdict:
        log(f"{name}: differ at the release of a reset of {min_edges} to {max_edges} edges, depth {depth} steps, "
            f"{seconds:.0f} s; trace in {work}/reset/engine_0/trace.vcd")
        return "differ"
    log(f"{name}: {verdict}, so not proved; see {work}/sby.log")
    return "error"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="+")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/reset_proofs"))
    parser.add_argument("--min-edges", type=int, default=4)
    parser.add_argument("--max-edges", type=int, default=20)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--expect", choices=["equal", "differ"], default="equal")
    parser.add_argument("--free-inputs", action="store_true", help="drop the table's input values during the reset")
    args = parser.parse_args()

    # Two steps a clock cycle, the longest reset and its release
    depth = 2 * (args.max_edges + 2)

    with open(TABLE) as handle:
        entries = {entry["name"]: entry for entry in json.load(handle)["mutants"]}
    results = {}
    for name in args.names:
        if name not in entries:
            log(f"{name}: not in {TABLE}")
            results[name] = "error"
            continue
        work = os.path.realpath(os.path.join(args.out, name))
        results[name] = prove(entries[name], work, args.min_edges, args.max_edges, depth, args.timeout,
                              args.free_inputs)

    missed = [name for name, result in results.items() if result != args.expect]
    for name in missed:
        log(f"{name}: {results[name]}, expected {args.expect}")
    log(f"{len(results) - len(missed)} of {len(results)} as expected ({args.expect})")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
