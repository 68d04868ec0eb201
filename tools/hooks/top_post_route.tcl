# Top timing repair on the routed design

# Read the constraints again, with the repair's extra hold at the control port and the scan_shift mode
estimate_parasitics -placement
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc -mode func $::env(TOP_CONSTRAINTS)
source $::env(TOP_SCRIPTS)/top_repair_modes.tcl

# Give the vias the technology LEF's resistance again
# The platform's RC script lowers it tenfold, with which the memory test engine's compare path read
# 1.17 ns faster than on sign-off's extraction, which takes the LEF's values.
set tech_lef [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
set tech_text [read $tech_lef]
close $tech_lef
foreach {- layer body} [regexp -all -inline {\nLAYER (\S+)\s*\n(.*?)\nEND \1\M} $tech_text] {
  if {[regexp {TYPE\s+CUT} $body] && [regexp {\n\s*RESISTANCE\s+([0-9.]+)\s*;} $body -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "top_post_route: $layer $ohms ohm a cut"
  }
}

# Repair setup, hold and limits on extracted parasitics, routing the changes again
# Every net is extracted exactly, with the wires' resistance from the technology LEF. Sign-off still
# read the memory test engine's compare path 0.19 ns slower at the slow corner, where it takes the
# wires at their maximum resistance and capacitance, so setup is repaired to 0.3 ns.
repair_routed_timing -setup_margin 0.3 -hold_margin 0.1 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact -lef_res] \
  -design_args {-slew_margin 10 -cap_margin 10}
