# Top isolation clamps kept from repair

# Keep every clamp cell, and the net from the slice output to it, as the netlist gives them
# Each slice output must enter its clamp first: a buffer put on that net would stand on VDD with a
# floating input while the slices are off. Repair had also resized clamps and merged some into the
# logic behind them, so the clamp list no longer matched the layout.
set block [ord::get_db_block]
set cells 0
set nets 0
foreach inst [$block getInsts] {
  if {![regexp {^u_clamp_[a-z_]+[0-3]\.} [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr cells
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$master isBlock] && [$other isOutputSignal]} {
        $net setDoNotTouch 1
        incr nets
      }
    }
  }
}
if {$cells == 0} {
  error "top_clamp_keep.tcl: no clamp cells found"
}
puts "top_clamp_keep: $cells clamp cells and $nets slice output nets kept from repair"
