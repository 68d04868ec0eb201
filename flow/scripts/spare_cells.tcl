# Spare cells

set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set level $::env(DESIGN_NAME)
set supply $::env(SPARE_SUPPLY)

# Cells of one group, by the suffix of their names
# A late fix is mostly two-input gates, so a group holds three each of NAND and NOR. The flop is the
# scan twin that the swap puts in, so a late fix finds the same cell as the logic around it.
set ::spare_kinds {
  nand2a sg13g2_nand2_1
  nand2b sg13g2_nand2_1
  nand2c sg13g2_nand2_1
  nor2a sg13g2_nor2_1
  nor2b sg13g2_nor2_1
  nor2c sg13g2_nor2_1
  inv0 sg13g2_inv_1
  inv1 sg13g2_inv_1
  a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1
  mux2 sg13g2_mux2_1
  buf sg13g2_buf_2
  flop sg13g2_sdfrbpq_1
}

# The library allows a fanout of 8, so a tie cell takes at most 8 inputs
set ::spare_tie_fanout 8

# Return the placed standard cells whose names match a pattern, with their centres
proc spare_cells_matching {pattern} {
  set found {}
  foreach inst [$::spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst isFixed]} continue
    if {![string match $pattern [$inst getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend found [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $found
}

# Split cells into equal shares along the longer side of their extent, and return one place a share
# Each place is the centre of the share's cell nearest its median point, so that a group stands among
# the logic it serves and never on a macro or blockage.
proc spare_places {cells count} {
  set xs [lmap cell $cells {lindex $cell 1}]
  set ys [lmap cell $cells {lindex $cell 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set cells [lsort -integer -index $axis $cells]
  set places {}
  for {set share 0} {$share < $count} {incr share} {
    set members [lrange $cells [expr {$share * [llength $cells] / $count}] \
      [expr {($share + 1) * [llength $cells] / $count - 1}]]
    set middle [expr {[llength $members] / 2}]
    set median_x [lindex [lsort -integer [lmap cell $members {lindex $cell 1}]] $middle]
    set median_y [lindex [lsort -integer [lmap cell $members {lindex $cell 2}]] $middle]
    set best ""
    foreach cell $members {
      set distance [expr {abs([lindex $cell 1] - $median_x) + abs([lindex $cell 2] - $median_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [lindex $cell 1] [lindex $cell 2]]
      }
    }
    lappend places [lrange $best 1 2]
  }
  return $places
}

# Group count of an area in proportion to its cells, one at least
proc spare_share {cells} {
  expr {max(1, round([llength $cells] / double($::env(SPARE_CELLS_PER_GROUP))))}
}

# Make one group at a place: the logic cells in one row, the flops in the row above, inputs on
# tie cells and each flop's clock on the core clock, which the clock tree stage moves to a leaf
proc spare_group {group x y clock_net} {
  set db [ord::get_db]
  set row_height [[$db findMaster sg13g2_inv_1] getHeight]
  set lows {}
  set highs {}
  set logic_x $x
  set flop_x $x
  foreach {kind master_name} $::spare_kinds {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $::spare_block $master "spare_${group}_$kind"]
    if {[$master isSequential]} {
      $inst setLocation $flop_x [expr {$y + $row_height}]
      set flop_x [expr {$flop_x + [$master getWidth]}]
    } else {
      $inst setLocation $logic_x $y
      set logic_x [expr {$logic_x + [$master getWidth]}]
      lappend ::spare_kept $inst
    }
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        RESET_B { lappend highs $iterm }
        default { lappend lows $iterm }
      }
    }
  }

  # Tie the inputs, at most the allowed fanout on each tie cell
  foreach {kind master_name pin loads} [list tiehi sg13g2_tiehi L_HI $highs tielo sg13g2_tielo L_LO $lows] {
    set master [$db findMaster $master_name]
    for {set first 0} {$first < [llength $loads]} {incr first $::spare_tie_fanout} {
      set index [expr {$first / $::spare_tie_fanout}]
      set tie [odb::dbInst_create $::spare_block $master "spare_${group}_$kind$index"]
      $tie setLocation $logic_x $y
      $tie setPlacementStatus PLACED
      lappend ::spare_kept $tie
      set logic_x [expr {$logic_x + [$master getWidth]}]
      set net [odb::dbNet_create $::spare_block "spare_${group}_$kind${index}_net"]
      [$tie findITerm $pin] connect $net
      foreach load [lrange $loads $first [expr {$first + $::spare_tie_fanout - 1}]] {
        $load connect $net
      }
    }
  }
  return [llength [lmap inst [$::spare_block getInsts] {
    expr {[string match "spare_${group}_*" [$inst getName]] ? $inst : [continue]}
  }]]
}

# Place the groups of one area and list them
proc spare_area {name cells count clock_net} {
  if {![llength $cells]} {
    error "spare_cells.tcl: no cells found for the area $name"
  }
  set index 0
  foreach place [spare_places $cells $count] {
    lassign $place x y
    set group "$name$index"
    set made [spare_group $group $x $y $clock_net]
    puts [format "spare_cells: group %s at (%.1f, %.1f) um, %d cells, among %d cells of %s" \
      $group [expr {$x / double($::spare_dbu)}] [expr {$y / double($::spare_dbu)}] $made [llength $cells] $name]
    lappend ::spare_groups $group
    incr index
  }
}

set ::spare_groups {}
set ::spare_kept {}
set clock_net [[$::spare_block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  error "spare_cells.tcl: port clk has no net"
}
set all_cells [spare_cells_matching *]

# Named units, each with its own number of groups
foreach {unit count} $::env(SPARE_UNITS) {
  spare_area [string range $unit 2 end] [spare_cells_matching "$unit.*"] $count $clock_net
}

# Stacks of groups where a unit's registers stand densest
# A late change to a unit lands at its registers, and a patch of some 40 gates wired from groups that
# stand a few hundred microns apart breaks the slew limit on its own nets, so some groups are stacked
# one above the other at the register with the most of the unit's registers within 100 um.
set cluster_reach [expr {100 * $::spare_dbu}]
foreach {unit count} [expr {[info exists ::env(SPARE_STACKS)] ? $::env(SPARE_STACKS) : ""}] {
  set registers [lmap cell [spare_cells_matching "$unit.*"] {
    expr {[[[lindex $cell 0] getMaster] isSequential] ? $cell : [continue]}
  }]
  if {![llength $registers]} {
    error "spare_cells.tcl: no registers found in $unit for its stack"
  }
  set best ""
  foreach cell $registers {
    lassign $cell inst x y
    set near 0
    foreach other $registers {
      if {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y) <= $cluster_reach} {
        incr near
      }
    }
    if {$best eq "" || $near > [lindex $best 0]} {
      set best [list $near $x $y]
    }
  }
  lassign $best near x y
  set row_height [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]
  for {set index 0} {$index < $count} {incr index} {
    set offset [expr {($index % 2 ? -1 : 1) * (($index + 1) / 2) * 2 * $row_height}]
    set group "[string range $unit 2 end]_stack$index"
    set made [spare_group $group $x [expr {$y + $offset}] $clock_net]
    puts [format "spare_cells: group %s at (%.1f, %.1f) um, %d cells, at the register of %s with %d of its %d registers within 100 um" \
      $group [expr {$x / double($::spare_dbu)}] [expr {($y + $offset) / double($::spare_dbu)}] $made $unit $near \
      [llength $registers]]
    lappend ::spare_groups $group
  }
}

# Give each column the cells nearest its centre, above the given height
proc spare_columns {cells centres bottom} {
  set columns [lmap centre $centres {list}]
  foreach cell $cells {
    lassign $cell inst x y
    if {$y < $bottom} continue
    set nearest 0
    for {set column 1} {$column < [llength $centres]} {incr column} {
      if {abs($x - [lindex $centres $column]) < abs($x - [lindex $centres $nearest])} {
        set nearest $column
      }
    }
    lset columns $nearest [concat [lindex $columns $nearest] [list $cell]]
  }
  return $columns
}

# Columns: the slice's pin columns under their south ports, the top's band above each slice
set centres {}
if {$level eq "swc_slice"} {
  set bottom 0
  for {set pin 0} {$pin < 8} {incr pin} {
    set xs {}
    foreach bterm [$::spare_block getBTerms] {
      if {[regexp {^tg_(sample|code)\[([0-9]+)\]$} [$bterm getName] -> port bit]
          && $bit / ($port eq "sample" ? 16 : 8) == $pin} {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    lappend centres [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  }
  set prefix pin
} else {
  set bottom 0
  for {set index 0} {$index < 4} {incr index} {
    set box [[$::spare_block findInst "u_slice$index"] getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    set bottom [expr {max($bottom, [$box yMax])}]
  }
  set prefix column
}
set index 0
foreach cells [spare_columns $all_cells $centres $bottom] {
  spare_area "$prefix${index}_" $cells [spare_share $cells] $clock_net
  incr index
}

# Connect the supplies and hold every spare to the level's own rail
global_connect
set spares [lmap inst [$::spare_block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
foreach inst $spares {
  set net [[$inst findITerm VDD] getNet]
  if {$net eq "NULL" || [$net getName] ne $supply} {
    error "spare_cells.tcl: [$inst getName] is not on $supply"
  }
}

# Keep the logic and tie cells from repair, once they are connected
# The flops stay free, because the tree builder stops at a flop that is kept. The tie nets stay free
# too, so that antenna repair can still reach them.
foreach inst $::spare_kept {
  $inst setDoNotTouch 1
}

# List the spares for the check of the final layout
set list_file [open $::env(RESULTS_DIR)/3_3_spares.tsv w]
foreach inst $spares {
  puts $list_file "[$inst getName]\t[[$inst getMaster] getName]"
}
close $list_file
set flops [llength [lmap inst $spares {expr {[[$inst getMaster] isSequential] ? $inst : [continue]}}]]
puts [format "spare_cells: %d groups, %d cells (%d flops) on %s, %.2f%% of the %d placed cells" \
  [llength $::spare_groups] [llength $spares] $flops $supply \
  [expr {100.0 * [llength $spares] / [llength $all_cells]}] [llength $all_cells]]
