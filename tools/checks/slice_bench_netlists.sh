#!/usr/bin/env bash
# Slice port bench in the simulator on the slice's netlists
set -u
cd "$(dirname "$0")/../.."

# Arguments: the synthesized netlist, the final netlist, and the layout that the final netlist was written from
synth=${1:?synthesized netlist}
final=${2:?final netlist}
layout=${3:?layout of the final netlist}
work=build/slice_bench/netlists
sram=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rm -rf "$work"
mkdir -p "$work"

# Stop on a missing netlist, and on a final netlist older than its layout
for file in "$synth" "$final" "$layout"; do
    if [ ! -s "$file" ]; then
        echo "slice bench netlists: ERROR, $file is missing"
        exit 2
    fi
done
if [ "$final" -ot "$layout" ]; then
    echo "slice bench netlists: ERROR, $final is older than $layout; run the slice's sign-off first"
    exit 2
fi

# Simulate each netlist from unknown state, from all ones and from three random starts, with zero cell delays
# The window memory model of the sign-off configuration stands for the macros and binds the slice reset check.
status=0
runs=0
for kind in synth final; do
    netlist=$synth
    [ $kind = final ] && netlist=$final
    for start in unknown ones random:1 random:2 random:3; do
        case $start in
            unknown) initial=() ;;
            ones) initial=(-initreg 1) ;;
            *) initial=(-initreg "$start") ;;
        esac
        log=$work/$kind.${start/:/}.log
        echo "slice bench netlists: $kind netlist $netlist, $start start"
        poppy sim +define+FUNCTIONAL -nospecify "${initial[@]}" tb/swc_fault_pkg.sv \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/swc_window_memory_model.sv "$cells/sg13g2_udp.v" \
            "$cells/sg13g2_stdcell.v" "$netlist" tb/swc_slice_tb.sv --top swc_slice_tb +test=ports \
            +period_ns=7.5 > "$log" 2>&1
        code=$?
        runs=$((runs + 1))
        grep -E 'test ports:|CHECK FAIL|rror|BENCH' "$log" | head -8
        last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
        if ! grep -q 'test ports, clk period' "$log"; then
            tail -20 "$log"
            echo "slice bench netlists: $kind, $start start: ERROR, the bench did not start (exit $code)"
            status=1
        elif [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
            echo "slice bench netlists: $kind, $start start: PASS"
        else
            echo "slice bench netlists: $kind, $start start: FAIL (exit $code)"
            status=1
        fi
    done
done

# Pass only when every run passed
if [ $status -eq 0 ] && [ $runs -eq 10 ]; then
    echo "slice bench netlists: PASS, $runs runs"
    exit 0
fi
echo "slice bench netlists: FAIL"
exit 1
