# Slice steps after global placement

# Add the spare cells among the placed logic, then stitch the scan chains by place
set scripts [file dirname [info script]]
source [file join $scripts spare_cells.tcl]
source [file join $scripts scan_stitch.tcl]
