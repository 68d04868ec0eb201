# Top supply taps

# Print five TopMetal2 taps for each rail, spread along the die, as sign-off power sources
# Each tap lies on the rail's stripe nearest the middle of the loads it feeds: VDD in the band,
# VDD_SW over the middle of the slice row, and VSS on the stripe along the slice row's north edge,
# which joins the band's straps to the slices' pins.
read_db $::env(TAPS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set slice [[$block findInst u_slice0] getBBox]
set targets [dict create \
  VDD [expr {[$slice yMax] + 20 * $dbu}] \
  VDD_SW [expr {([$slice yMin] + [$slice yMax]) / 2}] \
  VSS [$slice yMax]]

dict for {name target} $targets {
  set best ""
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box getDX] < [$die dx] / 2} continue
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$best eq "" || abs($centre - $target) < abs($best - $target)} {
        set best $centre
      }
    }
  }
  if {$best eq ""} {
    error "top_power_taps.tcl: $name has no TopMetal2 stripe across the die"
  }
  set taps {}
  foreach share {0.1 0.3 0.5 0.7 0.9} {
    lappend taps [format {["TopMetal2", %.2f, %.2f]} [expr {$share * [$die dx] / $dbu}] [expr {$best / double($dbu)}]]
  }
  puts "sources.$name = \[[join $taps {, }]\]"
}
