# Core reset root

# Place the core reset synchronizer's synchronized stages and their test bypass in the middle of the band,
# before global placement
# Left near the reset pin at the west end, the bypass drove 2,000 registers across 6.8 mm through a
# chain of thirty buffers, which missed recovery at the east end. Every core register but the isolation
# registers takes the synchronized copy, so its stages are the root.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set row_top [[[$block findInst u_slice0] getBBox] yMax]
set band_rows [expr {round($::env(BAND_HEIGHT) / 3.78)}]
set x [expr {[[$block getDieArea] dx] / 2 / $site_width * $site_width}]
set y [expr {($row_top + $row_height - 1) / $row_height * $row_height + $band_rows / 2 * $row_height}]

# Find the first and second stages, and the bypass that the second stage drives, through an inverter or not
set second [$block findInst {u_core_reset_sync.sync2$_DFF_P_}]
set first [$block findInst {u_core_reset_sync.sync1$_DFF_P_}]
if {$second eq "NULL" || $first eq "NULL"} {
  error "top_reset_root.tcl: core reset synchronizer stages not found"
}
set between {}
set bypass ""
set nets [list [[$second findITerm Q] getNet]]
while {$bypass eq "" && [llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_mux2* $master]} {
      set bypass [$iterm getInst]
    } elseif {[string match sg13g2_inv* $master] && [llength $between] == 0} {
      set between [list [$iterm getInst]]
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
if {$bypass eq ""} {
  error "top_reset_root.tcl: no bypass multiplexer after [$second getName]"
}

# Place them side by side in the row's orientation, and hold them there through global placement
set orient R0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
    set orient [$row getOrient]
  }
}
foreach inst [list $first $second {*}$between $bypass] {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
puts "top_reset_root: [$first getName], [$second getName], [llength $between] inverter and [$bypass getName] placed at the middle of the band"
