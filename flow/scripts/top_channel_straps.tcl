# Top channel straps

# Feed the pin strip from every channel between the slices
# The TopMetal1 straps cannot cross a slice, so the strip's stripes reach the band's grid only where a
# strap of their net happens to fall into a channel. With the grid's pitch that is one channel for
# VDD, and the strip's far ends then drop the most. Each channel without a strap of a net from the
# strip to that net's first band stripe gets one, with vias on every stripe of the net it crosses.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set via [$tech findVia TopVia2EWNS]
set strap_width [expr {round(4.0 * $dbu)}]
set strap_spacing [expr {round(2.0 * $dbu)}]
set via_pitch [expr {round(2.0 * $dbu)}]
set via_half [expr {round(0.95 * $dbu)}]

# Find the channels between neighbouring slices
set slices [lsort -integer -index 0 [lmap inst [$block getInsts] {
  expr {[string match u_slice? [$inst getName]] ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] : [continue]}
}]]
set slice_top [lindex $slices 0 2]
set channels {}
for {set index 1} {$index < [llength $slices]} {incr index} {
  lappend channels [list [lindex $slices $index-1 1] [lindex $slices $index 0]]
}

# Collect the TopMetal1 shapes of every supply net, which a new strap must keep clear of
set obstacles {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box getTechLayer] eq $top_metal1} {
        lappend obstacles [list [$net getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}

# Return the TopMetal2 stripes of a net across the die, lowest first
proc die_stripes {net layer die} {
  set stripes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDX] < [$die dx] / 2} continue
      lappend stripes [list [$box yMin] [$box yMax]]
    }
  }
  return [lsort -integer -index 0 $stripes]
}

set added 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set stripes [die_stripes $net $top_metal2 $die]
  set strip_stripe [lindex $stripes 0]
  set band_stripe ""
  foreach stripe $stripes {
    if {[lindex $stripe 1] > $slice_top} {
      set band_stripe $stripe
      break
    }
  }
  if {$band_stripe eq ""} {
    error "top_channel_straps: $name has no TopMetal2 stripe above the slices"
  }
  set bottom [lindex $strip_stripe 0]
  set top [lindex $band_stripe 1]

  foreach channel $channels {
    lassign $channel left right

    # Skip a channel that already has such a strap of this net
    set nearby {}
    foreach shape $obstacles {
      if {[lindex $shape 2] + $strap_spacing > $left && [lindex $shape 1] - $strap_spacing < $right} {
        lappend nearby $shape
      }
    }
    set fed 0
    foreach shape $nearby {
      lassign $shape owner x0 x1 y0 y1
      if {$owner eq $name && $x0 >= $left && $x1 <= $right && $y0 <= [lindex $strip_stripe 1] && $y1 >= [lindex $band_stripe 0]} {
        set fed 1
      }
    }
    if {$fed} continue

    # Take the free place nearest the channel's middle, on the manufacturing grid
    set middle [expr {($left + $right) / 2}]
    set place ""
    for {set step 0} {$step * 100 < ($right - $left) / 2} {incr step} {
      foreach centre [list [expr {$middle + $step * 100}] [expr {$middle - $step * 100}]] {
        set centre [expr {$centre / 10 * 10}]
        set x0 [expr {$centre - $strap_width / 2}]
        set x1 [expr {$x0 + $strap_width}]
        if {$x0 - $strap_spacing < $left || $x1 + $strap_spacing > $right} continue
        set clear 1
        foreach shape $nearby {
          lassign $shape owner sx0 sx1 sy0 sy1
          if {$sx1 + $strap_spacing > $x0 && $sx0 - $strap_spacing < $x1 && $sy1 + $strap_spacing > $bottom && $sy0 - $strap_spacing < $top} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set place $centre
          break
        }
      }
      if {$place ne ""} break
    }
    if {$place eq ""} {
      error "top_channel_straps: no room for a $name strap between [expr {$left / double($dbu)}] and [expr {$right / double($dbu)}] um"
    }

    # Draw the strap, and a column of vias on each stripe of the net that it crosses
    set x0 [expr {$place - $strap_width / 2}]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $top_metal1 $x0 $bottom [expr {$x0 + $strap_width}] $top STRIPE
    lappend obstacles [list $name $x0 [expr {$x0 + $strap_width}] $bottom $top]
    set vias 0
    foreach stripe $stripes {
      lassign $stripe y0 y1
      if {$y1 > $top} break
      for {set y [expr {$y0 + $via_half}]} {$y + $via_half <= $y1} {incr y $via_pitch} {
        foreach column {-1 1} {
          odb::dbSBox_create $swire $via [expr {$place + $column * $via_pitch / 2}] $y STRIPE
          incr vias
        }
      }
    }
    puts [format "top_channel_straps: %s strap at %.2f um from %.2f to %.2f um, %d vias" $name \
      [expr {$place / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] $vias]
    incr added
  }
}
puts "top_channel_straps: $added straps added"
