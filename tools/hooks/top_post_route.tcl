# Top timing repair on the routed design

# Read the constraints again, with the repair's extra hold at the control port and the scan_shift mode
estimate_parasitics -placement
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc -mode func $::env(TOP_CONSTRAINTS)
source $::env(TOP_SCRIPTS)/top_repair_modes.tcl

# Repair setup, hold and limits on extracted parasitics, routing the changes again
# Every net is extracted exactly: a selective extraction priced the band's long register file
# wires roughly, and read 1.3 ns better than sign-off on them.
repair_routed_timing -setup_margin 0.1 -hold_margin 0.05 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact] \
  -design_args {-slew_margin 10 -cap_margin 10}
