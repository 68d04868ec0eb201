# Slice steps before the clock tree

# Take the spare flops off the clock until the tree stands
source [file join [file dirname [info script]] spare_clocks.tcl]
spare_clocks_detach
