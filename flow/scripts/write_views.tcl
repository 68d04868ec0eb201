# Timing views and abstract of one level

# Read one corner's libraries
# One corner a session, since a view written with both loaded takes the slow clock-to-output.
source [file join [file dirname [info script]] read_corner.tcl]

# Read the routed level, its parasitics and its constraints without port drivers
# The view would count a driving cell on the clock port into every arc. The constraints are read
# behind the tree, so the port budgets count from the mean clock arrival as in the timing above.
read_db $::env(LEVEL_RESULTS)/6_final.odb
set ::SIGNOFF_MODE func
set ::SDC_DRIVERS 0
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_RESULTS)/6_final.spef

# Write the timing view, and the abstract once
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(VIEW_DIR)/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$level.lef
}
