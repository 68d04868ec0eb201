# Scan chain stitching

# Read the chains' ports and the scan flops with their places
# Each scan_in[i] starts chain i and scan_out[i] ends it. The flops are split by x into as many equal
# groups as there are chains, and each group goes to the chain whose pins are nearest. Spare flops stay
# off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set strip_width [expr {round(25.0 * $dbu)}]
set buffer_master [$db findMaster sg13g2_buf_2]

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chains {}
for {set index 0} {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_out eq "NULL"} {
    error "scan_stitch.tcl: scan_in\[$index\] has no scan_out\[$index\]"
  }
  lappend chains [list $index $scan_in $scan_out {*}[pin_centre $scan_in]]
}
if {![llength $chains]} {
  error "scan_stitch.tcl: no scan_in ports"
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "scan_stitch: [llength $flops] scan flops in [llength $chains] chains"

# Give each chain its group of flops, west to east
set flops [lsort -integer -index 1 $flops]
set chains [lsort -integer -index 3 $chains]
set count [llength $chains]
set groups {}
for {set group 0} {$group < $count} {incr group} {
  set first [expr {$group * [llength $flops] / $count}]
  set last [expr {($group + 1) * [llength $flops] / $count - 1}]
  lappend groups [lrange $flops $first $last]
}

# Order one chain's flops in a loop that leaves its pins through the rows below them and comes back through those above
# Strips of 25 um run away from the pins' edge; each strip is walked in y, turning at its end, so the
# chain's wires stay short and its first and last flops lie near the side pins.
proc chain_order {flops pin_x pin_y strip_width} {
  set below {}
  set above {}
  foreach flop $flops {
    lassign $flop inst x y
    set strip [expr {abs($x - $pin_x) / $strip_width}]
    if {$y < $pin_y} {
      dict lappend below $strip $flop
    } else {
      dict lappend above $strip $flop
    }
  }
  set order {}
  set downward 1
  foreach strip [lsort -integer [dict keys $below]] {
    set members [lsort -integer -index 2 [dict get $below $strip]]
    if {$downward} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set downward [expr {!$downward}]
  }
  set upward 1
  foreach strip [lsort -integer -decreasing [dict keys $above]] {
    set members [lsort -integer -index 2 [dict get $above $strip]]
    if {!$upward} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set upward [expr {!$upward}]
  }
  return $order
}

# Return a flop's output net, making one where the output was left open
proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Put a new buffer at a port, inside the core
proc port_buffer {block master name bterm} {
  set core [$block getCoreArea]
  lassign [pin_centre $bterm] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

foreach chain $chains group $groups {
  lassign $chain index scan_in scan_out pin_x pin_y
  set order [lmap flop [chain_order $group $pin_x $pin_y $strip_width] {lindex $flop 0}]

  # Drive the first flop's scan data from the input port through a buffer
  set port_net [$scan_in getNet]
  if {[llength [$port_net getITerms]]} {
    error "scan_stitch.tcl: scan_in\[$index\] already drives [llength [$port_net getITerms]] pins"
  }
  set buffer [port_buffer $block $buffer_master "scan_in_buffer_$index" $scan_in]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm X] connect $net
  [[lindex $order 0] findITerm SCD] disconnect
  [[lindex $order 0] findITerm SCD] connect $net

  # Chain each flop's scan data to the output of the one before it
  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect [output_net $block $previous]
    set previous $inst
  }

  # Take the output port off its tie and its synthesis buffer
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    set inputs [lmap pin [$driver getITerms] {
      expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}
    }]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      foreach load [$input getITerms] {
        set tie [$load getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$input getITerms]] == 1} {
          odb::dbInst_destroy $tie
        }
      }
      if {![llength [$input getITerms]]} {
        odb::dbNet_destroy $input
      }
    }
  }

  # Drive the output port from the last flop through a buffer
  set buffer [port_buffer $block $buffer_master "scan_out_buffer_$index" $scan_out]
  [$buffer findITerm A] connect [output_net $block $previous]
  [$buffer findITerm X] connect $port_net
  puts "scan_stitch: chain $index has [llength $order] flops, from [[lindex $order 0] getName] to [$previous getName]"
}

# Connect the new buffers' supplies
global_connect
