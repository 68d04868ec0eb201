#!/usr/bin/env bash
# Slice port bench in the simulator, on the design or on one mutant
set -u
cd "$(dirname "$0")/../.."

# Arguments: --caught to pass only when the bench fails, then a mutant table entry or none
caught=0
if [ "${1:-}" = --caught ]; then
    caught=1
    shift
fi
name=${1:-none}
work=build/slice_bench/$name
sram=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$work"
mkdir -p "$work"
mapfile -t rtl < <(jq -r '.files[]' designs/swc_slice.json)

# Apply the mutant to the slice, its path taken from below the top
if [ "$name" != none ]; then
    jq '.top = "swc_slice" | .mutants |= map(.path |= .[1:])' tests/cases/survivor_mutants.json > "$work/table.json"
    python3 tools/eqcheck/mutate.py "$work/table.json" "$name" "$work/rtl" "${rtl[@]}" > "$work/mutate.log" 2>&1 || {
        cat "$work/mutate.log"
        echo "slice bench $name: ERROR, the mutant was not applied"
        exit 2
    }
    mapfile -t rtl < "$work/rtl/files.txt"
fi

# Simulate with the clock gate's model and the window memory model of the sign-off configuration
# The memory model's file also binds the slice reset check to the slice.
python3 scripts/cell_models.py --output "$work/cells.v" > /dev/null || exit 2
echo "slice bench $name: simulating swc_slice_tb"
poppy sim tb/swc_fault_pkg.sv "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tb/swc_window_memory_model.sv "$work/cells.v" "${rtl[@]}" tb/swc_slice_tb.sv --top swc_slice_tb +test=ports \
    +period_ns=7.5 > "$work/sim.log" 2>&1
status=$?
grep -E 'slice ports|CHECK FAIL|rror|BENCH' "$work/sim.log" | head -12
last=$(grep -E '^BENCH (PASS|FAIL)' "$work/sim.log" | tail -1)
if ! grep -q 'test ports, clk period' "$work/sim.log"; then
    tail -20 "$work/sim.log"
    echo "slice bench $name: ERROR, the bench did not start (exit $status)"
    exit 2
fi

# Pass on the design only with BENCH PASS and exit 0, on a mutant only with a failed run
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    result=pass
elif [ -n "$last" ] || [ $status -ne 0 ]; then
    result=fail
else
    echo "slice bench $name: ERROR, the run ended without a result (exit $status)"
    exit 2
fi
if [ $caught -eq 1 ]; then
    [ $result = fail ] && { echo "slice bench $name: caught"; exit 0; }
    echo "slice bench $name: FAIL, not caught"
    exit 1
fi
[ $result = pass ] && { echo "slice bench $name: PASS"; exit 0; }
echo "slice bench $name: FAIL"
exit 1
