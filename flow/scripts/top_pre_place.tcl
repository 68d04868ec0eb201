# Top steps before global placement

# Close the strip and channels to global placement, place the core reset root, and keep the clamps
# from repair
source $::env(TOP_SCRIPTS)/top_place_blockages.tcl
source $::env(TOP_SCRIPTS)/top_reset_root.tcl
source $::env(TOP_SCRIPTS)/top_clamp_keep.tcl
