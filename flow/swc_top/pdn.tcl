# Top power grid

# Connect the top's cells and histogram memories to VDD, and the slices to VDD_SW
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD_SW -inst_pattern {^u_slice[0-3]$} -pin_pattern {^VDD_SW$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# Find the slice row's north edge and the lowest top of the slices' TopMetal1 VSS pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice [$block findInst u_slice0]
set slice_top [expr {[[$slice getBBox] yMax] / double($dbu)}]
set pin_top $slice_top
foreach mpin [[[$slice getMaster] findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    set pin_top [expr {min($pin_top, ([lindex [$slice getLocation] 1] + [$box yMax]) / double($dbu))}]
  }
}

# Put a VSS stripe across the slice row's north edge, over both the slices' pins and the band's straps
# No top TopMetal1 may cross a slice, so without it the band reaches the slices' VSS pins, and the VSS
# feed points above them, only through the channels. It reaches 1.9 um below the pin tops, room for
# one via, and 12 um up. Every VSS stripe has that width, since VSS carries the current of both
# domains, and stripes wider than 5 um keep 5 um from their neighbours. Stripe offsets give the
# stripes' centres.
set vss_width 12.0
set vss_bottom [expr {$pin_top - 1.9}]
set vdd_centre [expr {$vss_bottom + $vss_width + 5.0 + 2.0}]

# Choose a pitch of about 39 um that also puts a VDD stripe over the pin strip's VDD rail
# The strip's cells reach VDD only through that stripe and the channels. Its centre stands 2.82 um
# above the rail between the strip's two rows, which leaves room below it for the strip's own
# narrow VSS stripe (flow/scripts/top_strip_vss.tcl).
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set strip_centre [expr {[[$block getCoreArea] yMin] / double($dbu) + $row_height + 2.82}]
set periods [expr {round(($vdd_centre - $strip_centre) / 39.0)}]
proc on_grid {value} {
  expr {round($value * 100) / 100.0}
}
set stripe_pitch [on_grid [expr {($vdd_centre - $strip_centre) / $periods}]]
set vss_offset [on_grid [expr {fmod($vss_bottom + $vss_width / 2, $stripe_pitch)}]]
set vdd_sw_offset [on_grid [expr {fmod($vss_bottom - 5.0 - 2.0, $stripe_pitch)}]]
set vdd_offset [on_grid [expr {fmod($vdd_centre, $stripe_pitch)}]]
puts [format "top pdn: slice row top %.2f um, VSS pin tops %.2f um, VSS stripe across the edge from %.2f um, pitch %.3f um" \
  $slice_top $pin_top $vss_bottom $stripe_pitch]

# Build the top's grid: rails, TopMetal1 straps, and TopMetal2 stripes of all three rails as pins
# TopMetal2 is kept for power, so its stripes of VDD_SW and VSS cross the slices' TopMetal1 pins.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -nets {VDD VSS}
add_pdn_stripe -grid top -layer TopMetal2 -width $vss_width -spacing [expr {$stripe_pitch - $vss_width}] \
  -pitch $stripe_pitch -offset $vss_offset -nets VSS
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -spacing [expr {$stripe_pitch - 4.0}] -pitch $stripe_pitch \
  -offset $vdd_offset -nets VDD
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -spacing [expr {$stripe_pitch - 4.0}] -pitch $stripe_pitch \
  -offset $vdd_sw_offset -nets VDD_SW
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Join each slice's TopMetal1 supply pins from the TopMetal2 stripes above
define_pdn_grid -macro -name slices -cells swc_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# Cross the histogram memories' Metal4 supply pins with Metal5 stripes
# The lower part of each memory carries VDD! and the upper part VDDARRAY!, so the pitch puts
# stripes over both parts. Metal5 over the memories also carries the band's east-west wiring: at a
# pitch of 12 um the stripes took a fifth of its tracks there, and global routing of a lower band
# overflowed a fifth less at 24 um (runs t23 and t25).
define_pdn_grid -macro -name histogram_memory -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE -halo {4 4}
add_pdn_stripe -grid histogram_memory -layer Metal5 -width 2.0 -pitch 24.0 -offset 4.0
add_pdn_connect -grid histogram_memory -layers {Metal4 Metal5}
add_pdn_connect -grid histogram_memory -layers {Metal5 TopMetal1}
