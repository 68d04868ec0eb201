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

# Repair setup, then hold with the flow's margins at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
