# Antenna diodes at the slice edges

# Put a diode beside each slice input and beside each top gate that a slice output drives
# The slice abstract carries no antenna areas, so the router cannot see the gates and drivers
# behind its pins. The diodes stand in the top, on VDD, never inside the switched slice.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [expr {round(3.78 * $dbu)}]
set added 0

# Place a diode on a net at a point, leaving legalization to the detailed placer
proc place_diode {block master net x y} {
  set diode [odb::dbInst_create $block $master "slice_antenna_$::diode_index"]
  incr ::diode_index
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED

  # Lift a clamp input net's protection from repair for the diode alone
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
}
set ::diode_index 0

foreach slice [$block getInsts] {
  if {![[$slice getMaster] isBlock] || ![string match u_slice* [$slice getName]]} continue
  set outline [$slice getBBox]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue

    # Diode just outside the slice edge that the pin lies on
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMin] <= [$outline yMin]} {
        set y [expr {[$outline yMin] - $row_height}]
      } elseif {[$box yMax] >= [$outline yMax]} {
        set y [$outline yMax]
      } elseif {[$box xMin] <= [$outline xMin]} {
        set x [expr {[$outline xMin] - [$diode_master getWidth]}]
      } else {
        set x [$outline xMax]
      }
      place_diode $block $diode_master $net $x $y
      incr added
      continue
    }

    # Diode beside each top gate on a slice output
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$slice getMaster]} continue
      set box [[$load getInst] getBBox]
      place_diode $block $diode_master $net [$box xMax] [$box yMin]
      incr added
    }
  }
}
global_connect
detailed_placement
puts "top_antenna_diodes: $added diodes at the slice edges"
