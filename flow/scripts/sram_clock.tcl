# Memory clock ahead of the registers

# Clock pins of the SRAM macros
proc sram_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Move every SRAM clock pin onto a net of its own, behind a root buffer placed at x, y with its input open
# The tree builder would take the root for one more sink of the registers' tree, so the root joins the
# clock only once that tree stands.
proc sram_clock_detach {block x y} {
  set pins [sram_clock_pins $block]
  if {![llength $pins]} {
    error "sram_clock.tcl: no SRAM clock pin found"
  }
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set root [odb::dbInst_create $block $master clk_sram_root]
  $root setLocation $x $y
  $root setPlacementStatus FIRM
  set net [odb::dbNet_create $block clk_sram]
  $net setSigType CLOCK
  [$root findITerm X] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  puts "sram_clock: [llength $pins] SRAM clock pins on clk_sram"
}

# Join the SRAM root to the given net of the built clock and give its pins their own tree
proc sram_clock_tree {tap_net cts_args} {
  set block [ord::get_db_block]
  [[$block findInst clk_sram_root] findITerm A] connect [$block findNet $tap_net]
  clock_tree_synthesis -clk_nets clk_sram {*}$cts_args
  estimate_parasitics -placement
}

# Rising clock arrival at a pin in one scene, midway between early and late
proc scene_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "sram_clock.tcl: no rising clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2}
}

# Earliest clock arrival over the registers that launch into a macro's inputs
proc sram_launch_arrival {macro scene} {
  set starts {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[string match *CLK [get_property $pin lib_pin_name]]} continue
    foreach cell [get_fanin -to $pin -startpoints_only -only_cells -flat] {
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin ne ""} {
        dict set starts [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  if {![dict size $starts]} {
    error "sram_clock.tcl: no register launches into [get_full_name $macro]"
  }
  tcl::mathfunc::min {*}[lmap pin [dict values $starts] {scene_arrival $pin $scene}]
}

# Offset of every SRAM clock pin behind its macro's launching registers, smallest first
proc sram_clock_offsets {scene} {
  set rows {}
  foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set launch [sram_launch_arrival $macro $scene]
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {![string match *CLK [get_property $pin lib_pin_name]]} continue
      set arrival [scene_arrival $pin $scene]
      lappend rows [list [expr {$launch - $arrival}] [get_full_name $pin] $arrival $launch]
    }
  }
  lsort -real -index 0 $rows
}

# Move a buffer's input to the candidate net of least cost
# Candidates are nets of the clock path, each with the arrival at its driver in the scene, to which the
# buffer's own input net is added. The cost command is called with the shift that a move gives, and
# the buffer stays where no move costs less.
proc tap_move {buffer candidates cost scene} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $buffer] findITerm A]
  set current_net [[$iterm getNet] getName]
  if {![dict exists $candidates $current_net]} {
    dict set candidates $current_net [dict get [net_arrivals $current_net $scene] $current_net]
  }
  set current [dict get $candidates $current_net]
  set best $current_net
  set best_cost [{*}$cost 0.0]
  dict for {net arrival} $candidates {
    set shift [expr {$arrival - $current}]
    set value [{*}$cost $shift]
    puts [format "tap_move: %s on %s would shift %+.3f ns in %s, cost %.3f" $buffer $net $shift $scene $value]
    if {$value < $best_cost - 0.001} {
      set best $net
      set best_cost $value
    }
  }
  if {$best ne $current_net} {
    $iterm disconnect
    $iterm connect [$block findNet $best]
  }
  puts [format "tap_move: %s on %s (was %s), cost %.3f" $buffer $best $current_net $best_cost]
  return $best
}

# Arrival at the driver of each named net
proc net_arrivals {names scene} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach name $names {
    set net [$block findNet $name]
    set pin ""
    foreach bterm [$net getBTerms] {
      set pin [get_ports [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {$pin eq ""} {
      error "sram_clock.tcl: net $name has no driver"
    }
    dict set arrivals $name [scene_arrival $pin $scene]
  }
  return $arrivals
}

# Cost of an SRAM tap: the least offset must reach the planned one, and any excess costs setup
proc sram_tap_cost {least planned shift} {
  set offset [expr {$least - $shift}]
  if {$offset >= $planned} {
    return [expr {$offset - $planned}]
  }
  expr {100.0 + $planned - $offset}
}

# Put the SRAM root on the tap that gives the planned offset at the fast corner, or the nearest above it
proc sram_clock_tap {candidates planned scene} {
  set least [lindex [sram_clock_offsets $scene] 0 0]
  puts [format "sram_clock: least offset %.3f ns in %s before the tap is chosen, %.3f ns planned" $least $scene $planned]
  tap_move clk_sram_root [net_arrivals $candidates $scene] [list sram_tap_cost $least $planned] $scene
  estimate_parasitics -placement
  foreach row [sram_clock_offsets $scene] {
    lassign $row offset pin arrival launch
    puts [format "sram_clock: %s arrives %.3f ns, launching registers from %.3f ns, offset %.3f ns" \
      $pin $arrival $launch $offset]
  }
}
