# Top scan chain stitching

set ::scan_block [ord::get_db_block]
set ::scan_dbu [$::scan_block getDbUnitsPerMicron]

source [file join [file dirname [info script]] top_clock_source.tcl]

# Return the centre of an instance in microns
proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scan_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scan_dbu}]]
}

# Order flops in columns of 40 um from one end, up one column and down the next
proc scan_order {flops westward} {
  set keyed {}
  foreach flop $flops {
    lassign [scan_location $flop] x y
    set column [expr {int(floor($x / 40.0))}]
    if {$westward} {
      set column [expr {-$column}]
    }
    set rise [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rise $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Tell a synchronizer first stage by its name
proc scan_first_stage {name} {
  return [regexp {^(u_(core|control)_reset_sync\.(release|sync)|u_pwr_good_sync\.stage)1\$} $name]
}

# Put each synchronizer first stage right ahead of its second stage
# A first stage at the end of a chain would feed the scan output, which no synchronizer allows.
proc scan_keep_stages_together {flops} {
  set first_stages {}
  set rest {}
  foreach flop $flops {
    if {[scan_first_stage [$flop getName]]} {
      lappend first_stages $flop
    } else {
      lappend rest $flop
    }
  }
  foreach first $first_stages {
    regexp {^(.*)1\$} [$first getName] -> stem
    set second_prefix "${stem}2\$"
    set at -1
    for {set index 0} {$index < [llength $rest]} {incr index} {
      if {[string first $second_prefix [[lindex $rest $index] getName]] == 0} {
        set at $index
      }
    }
    if {$at < 0} {
      error "top_scan_stitch.tcl: no second stage for [$first getName]"
    }
    set rest [linsert $rest $at $first]
  }
  return $rest
}

# Keep repairs off a scan port's buffer and its port net
# Under case analysis in func the scan ports look idle, so setup repair would take the buffer out,
# and hold repair in scan_shift would put delay cells between it and the port.
proc scan_keep_buffer {buffer port_net} {
  $buffer setDoNotTouch 1
  $port_net setDoNotTouch 1
}

# Give a scan port a buffer next to it
# An input returns the new net on the core side; an output is driven from the given net.
proc scan_port_buffer {port_name {driver_net ""}} {
  set bterm [$::scan_block findBTerm $port_name]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  set die [$::scan_block getDieArea]
  set x [expr {min(([$box xMin] + [$box xMax]) / 2, [$die xMax] - 5 * $::scan_dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  regsub -all {[^a-z0-9]+} $port_name {_} stem
  set buffer [odb::dbInst_create $::scan_block [[ord::get_db] findMaster sg13g2_buf_4] "${stem}buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$driver_net eq ""} {
    set core_net [odb::dbNet_create $::scan_block "${stem}core"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $core_net
    scan_keep_buffer $buffer $port_net
    return $core_net
  }

  # Drop the tie cell that held the unstitched output low
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tie [$iterm getInst]
    $iterm disconnect
    set used [lmap other [$tie getITerms] {expr {[$other getNet] ne "NULL" && [$other isOutputSignal] ? $other : [continue]}}]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength $used] == 0} {
      odb::dbInst_destroy $tie
    }
  }
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $port_net
  scan_keep_buffer $buffer $port_net
  return $port_net
}

# Sort the top's scan flops by clock, all on the always-on rail, leaving the spare flops off the chains
set flops_by_clock [dict create clk {} ctl_clk {}]
foreach inst [$::scan_block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set clock [clock_source_of [$inst findITerm CLK]]
  if {![dict exists $flops_by_clock $clock]} {
    error "top_scan_stitch.tcl: [$inst getName] is clocked from '$clock', not clk or ctl_clk"
  }
  set supply [[$inst findITerm VDD] getNet]
  if {$supply eq "NULL" || [$supply getName] ne "VDD"} {
    error "top_scan_stitch.tcl: [$inst getName] is not on VDD"
  }
  dict lappend flops_by_clock $clock $inst
}

# Order the core clock flops as two chains, the south half in chain 9 and the north half in chain 8
# Each chain runs west along its lower half and back east along its upper half, so that it starts
# and ends next to its ports on the east edge.
proc scan_by_height {flops} {
  set by_height [lmap flop $flops {list [lindex [scan_location $flop] 1] $flop}]
  lmap entry [lsort -real -index 0 $by_height] {lindex $entry 1}
}
proc scan_loop {flops} {
  set sorted [scan_by_height $flops]
  set half [expr {[llength $sorted] / 2}]
  concat [scan_order [lrange $sorted 0 [expr {$half - 1}]] 1] [scan_order [lrange $sorted $half end] 0]
}
set core_sorted [scan_by_height [dict get $flops_by_clock clk]]
set half [expr {[llength $core_sorted] / 2}]
set south [scan_loop [lrange $core_sorted 0 [expr {$half - 1}]]]
set north [scan_loop [lrange $core_sorted $half end]]
set core_flops [scan_keep_stages_together [concat $south $north]]
if {[scan_first_stage [[lindex $core_flops [expr {$half - 1}]] getName]]} {
  incr half
}
set chains [list \
  9 [lrange $core_flops 0 [expr {$half - 1}]] \
  8 [lrange $core_flops $half end] \
  10 [scan_keep_stages_together [scan_loop [dict get $flops_by_clock ctl_clk]]]]

# Stitch each chain from its scan input through every flop to its scan output
foreach {chain flops} $chains {
  set previous [scan_port_buffer "scan_in\[$chain\]"]
  foreach flop $flops {
    set data [$flop findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  scan_port_buffer "scan_out\[$chain\]" $previous
  puts "top_scan_stitch: chain $chain, [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# Buffer the slices' scan ports, which port buffering skips under case analysis
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$::scan_block findBTerm "scan_in\[$chain\]"]
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  foreach load $loads {
    $load disconnect
  }
  set core_net [scan_port_buffer "scan_in\[$chain\]"]
  foreach load $loads {
    $load connect $core_net
  }
}
