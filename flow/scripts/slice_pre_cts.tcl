# Slice steps before the clock tree

# Take the spare flops off the clock until the tree stands
source [file join [file dirname [info script]] spare_clocks.tcl]
spare_clocks_detach

# Let the tree's leaves aim at a slower edge than the libraries' own
# The registers' clock pin power hardly changes with slew, while the tree's buffers follow the aim. The
# later stages keep this limit in the flow's own constraints, and sign-off reads only the committed ones.
set_max_transition $::env(CTS_LEAF_SLEW) -clock_path [all_clocks]
