# Top timing repair on the routed design

# Read the constraints again, with the repair's extra hold at the control port and the scan_shift mode
estimate_parasitics -placement
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc -mode func $::env(TOP_CONSTRAINTS)
source $::env(TOP_SCRIPTS)/top_repair_modes.tcl

# Give the vias the technology LEF's resistance again
source $::env(TOP_SCRIPTS)/lef_via_resistance.tcl

# Repair setup, hold and limits on extracted parasitics, routing the changes again
# Every net is extracted exactly, with the wires' resistance from the technology LEF. Sign-off still
# read the memory test engine's compare path 0.19 ns slower at the slow corner, where it takes the
# extracted capacitance 1.12 times, so setup is repaired to 0.3 ns.
repair_routed_timing -setup_margin 0.3 -hold_margin 0.1 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact -lef_res] \
  -design_args {-slew_margin 10 -cap_margin 10}
