"""Hand-off README

Writes README.rst into the hand-off folder: every file with its content and source, the sign-off runs
that the parasitics come from, and the result of each check that make handoff ran. Fails where the
folder holds a file that the table does not describe, or misses one that it does.

Usage: python3 scripts/handoff_readme.py FOLDER CHECKS.txt SIGNOFF_DIR
"""

import json
import subprocess
import sys
from pathlib import Path

MEMORY_NOTE = "yes"

# File, content, source, whether its timing rests on the memories' own Liberty
FILES = [
    ("swc_top.gds", "merged layout, slices and memories included", "the top's routed flow", ""),
    ("swc_top.lef", "abstract", "``make views-top``", ""),
    ("swc_top_slow.lib", "timing view, slow corner (1.08 V, 125 C)", "``make views-top``", MEMORY_NOTE),
    ("swc_top_typ.lib", "timing view, typical corner (1.20 V, 25 C)", "``make views-top``", MEMORY_NOTE),
    ("swc_top_fast.lib", "timing view, fast corner (1.32 V, -40 C)", "``make views-top``", MEMORY_NOTE),
    ("swc_top.v", "final netlist of the top, antenna diodes included, fill left out", "the top's final DEF", ""),
    ("swc_slice.v", "final netlist of the slice, for flat timing", "the slice's final DEF", ""),
    ("swc_top_slow.spef", "parasitics of the top, slow corner", "sign-off extraction", ""),
    ("swc_top_typ.spef", "parasitics of the top, typical corner", "sign-off extraction", ""),
    ("swc_top_fast.spef", "parasitics of the top, fast corner", "sign-off extraction", ""),
    ("swc_slice_slow.spef", "parasitics of the slice, slow corner", "sign-off extraction", ""),
    ("swc_slice_typ.spef", "parasitics of the slice, typical corner", "sign-off extraction", ""),
    ("swc_slice_fast.spef", "parasitics of the slice, fast corner", "sign-off extraction", ""),
    ("swc_top_func.sdc", "constraints, functional mode", "``scripts/handoff_sdc.tcl``", ""),
    ("swc_top_slices_off.sdc", "constraints, slices switched off", "``scripts/handoff_sdc.tcl``", ""),
    ("swc_top_scan_shift.sdc", "constraints, scan shift", "``scripts/handoff_sdc.tcl``", ""),
    ("swc_top.upf", "power intent (UPF 2.1)", "``upf/swc_top.upf``", ""),
    ("clamp_list.csv", "every slice output with its clamp", "``scripts/clamp_list.tcl``", ""),
    ("clamp_cells_final.csv", "every slice output with the gate that clamps it in the final netlist, and any "
     "cells before that gate", "``scripts/check_clamps.tcl``", ""),
    ("README.rst", "this file", "``scripts/handoff_readme.py``", ""),
    ("SHA256SUMS", "checksums of every other file", "``make handoff``", ""),
]

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def fail(message):
    print(f"handoff readme: {message}")
    sys.exit(1)


def git_revision():
    revision = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True)
    if revision.returncode != 0:
        fail("cannot read the commit")
    text = revision.stdout.strip()
    if changes.stdout.strip():
        text += " with local changes"
    return text


def signoff_verdict(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        fail(f"no {report}")
    return json.loads(report.read_text())["verdict"]


def main():
    if len(sys.argv) != 5:
        fail("usage: handoff_readme.py FOLDER CHECKS.txt SLICE_SIGNOFF_DIR TOP_SIGNOFF_DIR")
    folder, checks_path = Path(sys.argv[1]), Path(sys.argv[2])
    runs = {"swc_slice": Path(sys.argv[3]), "swc_top": Path(sys.argv[4])}
    print(f"handoff readme: describing {folder}")

    # Compare the folder with the table
    described = {name for name, *_ in FILES}
    present = {path.name for path in folder.iterdir()} | {"README.rst", "SHA256SUMS"}
    if present - described:
        fail(f"files without a description: {' '.join(sorted(present - described))}")
    if described - present:
        fail(f"described files missing: {' '.join(sorted(described - present))}")

    checks = [line.split(" ", 1) for line in checks_path.read_text().splitlines() if line.strip()]
    if not checks:
        fail(f"{checks_path} holds no check result")
    verdicts = {level: signoff_verdict(run) for level, run in runs.items()}

    lines = [
        "swc_top hand-off",
        "================",
        "",
        "These are the views of ``swc_top``, the strobe-window compare core, at register revision 2,",
        "as routed, for chip integration. The top holds four ``swc_slice`` instances on ``VDD_SW`` and",
        "its own logic, clamps and histogram memories on ``VDD``. Revision 2 differs from revision 1 in",
        "its wiring and vias alone (see the integration notes). ``make handoff`` wrote them from",
        f"commit {git_revision()}.",
        "",
        "Files",
        "-----",
        "",
        "The column Memory timing marks the files whose timing rests on the memories' own Liberty",
        "views from the kit (``RM_IHPSG13_2P_256x32_c2_bm_bist`` in the top and",
        "``RM_IHPSG13_1P_256x64_c2_bm_bist`` in the slices), which the project has not characterized",
        "again. Note that the kit's fast memory view is for -55 C, while the cells' is for -40 C.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Content",
        "     - Source",
        "     - Memory timing",
    ]
    for name, content, source, memory in FILES:
        lines += [f"   * - ``{name}``", f"     - {content}", f"     - {source}", f"     - {memory}"]

    lines += [
        "",
        "Constraints",
        "-----------",
        "",
        "Each SDC stands alone and holds one mode. The port budgets count from the clock arrival at a",
        "reference pin, the clock pin of the register that the timer found nearest the mean arrival at",
        "the slow corner. Read the SDC with the routed netlist and propagated clocks. The exceptions",
        "carry their reasons as comments.",
        "",
        "Parasitics",
        "----------",
        "",
        "The SPEF files are the sign-off extraction of each level, with the kit's rules and the cut",
        "resistance of the technology LEF. Their capacitance unit holds the corner's scale (1.12 pF at",
        "slow, 0.88 pF at fast). Read each slice's file under its instance (``u_slice0`` to ``u_slice3``)",
        "for flat timing. The timing views were written from the flow's own extraction, without that",
        "scale.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Sign-off run folder",
        "     - Verdict",
    ]
    for level, verdict in verdicts.items():
        lines += [f"   * - ``{level}``", f"     - ``{runs[level]}``", f"     - {verdict}"]

    lines += [
        "",
        "Checks",
        "------",
        "",
        "``make handoff`` ran these checks on the files above. A check that failed is listed as FAIL,",
        "and the target then failed too.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Check",
        "     - Result",
    ]
    for result, name in checks:
        lines += [f"   * - {name}", f"     - {result}"]

    # Quote the first findings and the summary of each failed check from its log
    for result, name in checks:
        if result != "FAIL":
            continue
        log = checks_path.parent / f"{name}.log"
        if not log.is_file():
            fail(f"no log {log} of the failed check {name}")
        found = [line for line in log.read_text().splitlines() if line.startswith(("FAIL", "check "))]
        lines += ["", f"Check {name} failed. The first findings of its log:", "", "::", ""]
        lines += [f"   {line}" for line in dict.fromkeys(found[:6] + found[-1:])]
    lines.append("")

    (folder / "README.rst").write_text("\n".join(lines))
    print(f"handoff readme: wrote {folder / 'README.rst'}, {len(FILES)} files, {len(checks)} checks")


if __name__ == "__main__":
    main()
