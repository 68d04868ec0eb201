#!/usr/bin/env bash
# Flat timing sessions of every mode and corner

set -u

# Argument: output folder; the CHECK_ variables of tools/checks/checks.mk name the inputs
out=$1
mkdir -p "$out"
rm -f "$out"/*.log

# Check that every SPEF is there before any session starts
missing=0
for spef in "${CHECK_TOP_SPEF_SLOW:-}" "${CHECK_TOP_SPEF_FAST:-}" "${CHECK_SLICE_SPEF_SLOW:-}" \
    "${CHECK_SLICE_SPEF_FAST:-}"; do
  if [ ! -s "$spef" ]; then
    echo "check-flat-timing: SPEF '$spef' is missing or empty"
    missing=1
  fi
done
[ $missing -eq 0 ] || { echo "check-flat-timing: FAIL"; exit 1; }

# Time each mode at each corner, with that corner's parasitics
for corner in slow fast; do
  if [ $corner = slow ]; then
    top_spef=$CHECK_TOP_SPEF_SLOW
    slice_spef=$CHECK_SLICE_SPEF_SLOW
  else
    top_spef=$CHECK_TOP_SPEF_FAST
    slice_spef=$CHECK_SLICE_SPEF_FAST
  fi
  echo "check-flat-timing: $corner corner, top $top_spef ($(grep -m1 '^\*C_UNIT' "$top_spef"))," \
    "slice $slice_spef ($(grep -m1 '^\*C_UNIT' "$slice_spef"))"
  for mode in func slices_off scan_shift; do
    echo "check-flat-timing: $mode at the $corner corner"
    CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_TOP_SPEF=$top_spef CHECK_SLICE_SPEF=$slice_spef \
      ${ROUTER:-laypnr} -threads 4 -exit tools/checks/flat_timing.tcl > "$out/${mode}_${corner}.log" 2>&1 \
      || echo "check-flat-timing: the session of $mode at $corner failed"
    grep '^FLAT_TIMING\|^FLAT_SRAM' "$out/${mode}_${corner}.log" || tail -5 "$out/${mode}_${corner}.log"
  done
done
