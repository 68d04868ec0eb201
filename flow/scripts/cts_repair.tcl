# Timing repair behind the clock tree

# Put the spare flops on leaves of the built tree
source [file join [file dirname [info script]] spare_clocks.tcl]
spare_clocks_attach

# Read the constraints again with the tree built
# Port budgets count from the mean clock arrival at the registers, which the constraints find only
# once the tree stands. The flow has dropped SDC_FILE by now, so LEVEL_SDC names the file.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Give the window memories' clock pins the hold uncertainty that makes up their wider margin
# A pin's uncertainty takes the place of the clock's 0.05 ns from the constraints. The later stages read
# it back from the flow's own constraints.
set memory_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name =~ *CLK"]
set_clock_uncertainty -hold [expr {0.05 + $::env(MEMORY_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}] $memory_clock_pins

# Repair setup, then hold with the flow's margins at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
