# Top pin strip VSS stripe

# Put a narrow VSS stripe on TopMetal2 below the pin strip's VDD stripe, with a via on each VSS strap
# The grid's VSS stripes are 12 um wide and find no room in the strip, whose cells would otherwise
# reach VSS only along their Metal1 rails to the channels.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_metal2 [$tech findLayer TopMetal2]
set via [$tech findVia TopVia2EWNS]
set vss [$block findNet VSS]

# Find the lowest VDD stripe, which feeds the strip
set vdd_bottom ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $top_metal2} continue
    if {$vdd_bottom eq "" || [$box yMin] < $vdd_bottom} {
      set vdd_bottom [$box yMin]
    }
  }
}
set bottom [expr {[$die yMin] + round(0.1 * $dbu)}]
set top [expr {$vdd_bottom - round(2.1 * $dbu)}]
if {$top - $bottom < round(2.0 * $dbu)} {
  error "top_strip_vss.tcl: [expr {($top - $bottom) / double($dbu)}] um below the VDD stripe is too narrow"
}

# Draw the stripe, and a via where it crosses a VSS strap
set straps {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
    if {[$box yMin] < $top && [$box yMax] > $bottom} {
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set stripe [odb::dbSWire_create $vss ROUTED]
odb::dbSBox_create $stripe $top_metal2 [$die xMin] $bottom [$die xMax] $top STRIPE
set centre [expr {($bottom + $top) / 2}]
foreach x $straps {
  odb::dbSBox_create $stripe $via $x $centre STRIPE
}
puts [format "top_strip_vss: VSS stripe from %.2f to %.2f um with %d vias" \
  [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] [llength $straps]]
