#!/usr/bin/env bash
# Mutant equivalence proof
set -euo pipefail
cd "$(dirname "$0")/../.."

# Take an entry of the mutant table, or "none" for the design itself, and a budget in seconds
if [ $# -lt 1 ]; then
    echo "usage: tools/eqcheck/mutant_proof.sh NAME|none [BUDGET_S]" >&2
    exit 2
fi
name=$1
budget=${2:-900}
table=tests/cases/survivor_mutants.json
platform=${FLOW_HOME:?}/platforms/ihp-sg13g2
sram=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram
libraries="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
$sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
mapfile -t design_files < <(jq -r '.files[]' design.json)

# Work in the real folder, since eqcheck refuses a path through a link
mkdir -p build/mutant_proofs
work=$(realpath build/mutant_proofs)/$name
rm -rf "$work"
mkdir -p "$work/eqcheck/in"

# Write the mutated sources
if [ "$name" = none ]; then
    mutated_files=("${design_files[@]}")
else
    python3 tools/eqcheck/mutate.py "$table" "$name" "$work/rtl" "${design_files[@]}"
    mapfile -t mutated_files < "$work/rtl/files.txt"
fi

# Write the reference of the design as written
echo "proof $name: reference of the design"
lib_words=()
for library in $libraries; do
    lib_words+=(--lib "$library")
done
gatesyn ref --top swc_top "${lib_words[@]}" --findings "$work/eqcheck/in/reference.findings" \
    -o "$work/eqcheck/in/reference.v" "${design_files[@]}" > "$work/reference.log" 2>&1

# Synthesize the mutated sources flat, slices included, keeping the stages as hints
echo "proof $name: synthesis of the mutated sources"
printf '%s\n' "${mutated_files[@]}" > "$work/sources.txt"
PLATFORM_DIR=$platform SRAM_DIR=$sram gatesyn tools/eqcheck/mutant_synth.tcl "$work/eqcheck/in" "$work/sources.txt" \
    > "$work/synthesis.log" 2>&1 || { tail -20 "$work/synthesis.log"; exit 1; }
grep -E 'FLOW-040' "$work/synthesis.log" || true

# Write the job: both clocks, scan enable and test mode held low, a start from both resets
# A clock gate stands for the enable of its registers, and the memories are compared at their pins.
tclsh tools/eqcheck/job.tcl swc_top "clk ctl_clk" "scan_en 0 test_mode 0" "$budget" $libraries > "$work/eqcheck/job.yaml"
cat >> "$work/eqcheck/job.yaml" <<EOF
reset: {rst_n: 0, ctl_rst_n: 0}
reset_cycles: 8
clock_gates: as_enables
trace_vcd: 'difference.vcd'
EOF

# Prove, and pass on exit 0 alone
echo "proof $name: eqcheck, budget $budget s"
cd "$work/eqcheck"
start=$(date +%s)
status=0
eqcheck --config job.yaml > result.txt 2>&1 || status=$?
grep -E 'Verdict|Found difference' result.txt || true
echo "proof $name: eqcheck exit $status after $(( $(date +%s) - start )) s"

# Take exit 0 as a proof only with a verdict line that says so
if [ $status -eq 0 ] && ! grep -q 'Verdict: EQUIVALENT (exit 0)' result.txt; then
    echo "proof $name: exit 0 without an EQUIVALENT verdict"
    status=5
fi
exit $status
