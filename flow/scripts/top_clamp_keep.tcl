# Top isolation clamp inputs kept from repair

# Keep the net from each slice output to its clamp as the netlist gives it
# Each slice output must enter its clamp first: a buffer put on that net would stand on VDD with a
# floating input while the slices are off. With the net kept, repair can neither buffer it nor rebuild
# the clamp into other gates (it had merged some with the logic behind them), but it may still size a
# clamp and buffer its output, which a clamp driving a port needs.
set block [ord::get_db_block]
set cells 0
set nets 0
foreach inst [$block getInsts] {
  if {![regexp {^u_clamp_[a-z_]+[0-3]\.} [$inst getName]]} continue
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
puts "top_clamp_keep: $nets slice output nets into $cells clamp cells kept from repair"
