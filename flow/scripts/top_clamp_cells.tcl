# Top clamp cells at the slice pins

# Put each clamp of a slice's north or side pins just outside the slice, at its pin
# The clamp's input net is kept from repair, so the slice's output drives it unbuffered; left where the
# placer put it, among the loads behind it, a clamp took up to 0.5 mm of wire on that net. The code
# clamps of the south pins are placed in the pin strip already.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(0.5 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_clamp_[a-z_]+[0-3]\.} [$inst getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![[$iterm getNet] isDoNotTouch]} continue
    foreach pin [[$iterm getNet] getITerms] {
      if {![[[$pin getInst] getMaster] isBlock]} continue
      set slice [[$pin getInst] getBBox]
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      if {[$box yMin] <= [$slice yMin]} continue
      if {[$box yMax] >= [$slice yMax]} {
        $inst setLocation [expr {$x - $width / 2}] [expr {[$slice yMax] + $gap}]
      } elseif {[$box xMin] <= [$slice xMin]} {
        $inst setLocation [expr {[$slice xMin] - $width - $gap}] [expr {$y - $height / 2}]
      } else {
        $inst setLocation [expr {[$slice xMax] + $gap}] [expr {$y - $height / 2}]
      }
      incr moved
    }
  }
}
puts "top_clamp_cells: $moved clamps placed at their slice pins"
