# Top steps after global placement

# Bring the port cells into the strip and the clamps to their slice pins, add the spare cells, then
# stitch the scan chains by their places
source $::env(TOP_SCRIPTS)/top_strip_cells.tcl
source $::env(TOP_SCRIPTS)/top_clamp_cells.tcl
source $::env(TOP_SCRIPTS)/spare_cells.tcl
source $::env(TOP_SCRIPTS)/top_scan_stitch.tcl
