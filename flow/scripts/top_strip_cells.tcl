# Top pin strip cells

# Move the cells of the timing generator ports into the strip, each under the pins it joins
# These are the port buffers, the code clamps and the isolation registers that drive the clamps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_bottom [[$block getCoreArea] yMin]
set row_height [expr {round(3.78 * $dbu)}]

# Collect the nets of the timing generator ports and of the slices' south pins
set strip_nets {}
foreach bterm [$block getBTerms] {
  if {[string match tg_* [$bterm getName]]} {
    dict set strip_nets [[$bterm getNet] getName] [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^u_slice[0-3]$} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[string match tg_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict set strip_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}

# Place each cell on those nets, and each south isolation register, at the mean of its fixed pins
set moved 0
set strip_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  set xs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $strip_nets [$net getName]]} continue
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        set box [$other getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {![llength $xs] && ![string match isolate_south* [$inst getName]]} continue
  if {[llength $xs]} {
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  } else {
    set x [lindex [$inst getLocation] 0]
  }
  $inst setLocation $x [expr {$strip_bottom + $row_height}]
  dict set strip_cells [$inst getName] 1
  incr moved
}

# Pull in the gates whose loads all stand in the strip, such as the decode of the isolation enables
# Left in the band, such a gate puts two runs across the slice row on each clamp path.
set pulled 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $strip_cells [$inst getName]] || [$master isBlock] || [$inst isFixed] || [$master isSequential]} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    if {[llength $outputs] != 1} continue
    set net [[lindex $outputs 0] getNet]
    if {[llength [$net getBTerms]]} continue
    set xs {}
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {[$other getName] eq [$inst getName]} continue
      if {![dict exists $strip_cells [$other getName]]} {
        set xs {}
        break
      }
      lappend xs [lindex [$other getLocation] 0]
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {$strip_bottom + $row_height}]
    dict set strip_cells [$inst getName] 1
    incr pulled
    set changed 1
  }
}
puts "top_strip_cells: $pulled gates pulled into the strip after their loads"

# Keep the edge row's cells from under the south pins
# A pin's Metal2 shape at the die edge shuts in the Metal1 pins of a cell below it (a code clamp lost its
# pin access), so each pin gets a placement blockage of three sites across in that row.
set pin_keepout [expr {round(0.72 * $dbu)}]
set pin_blockages 0
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] > $strip_bottom} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  odb::dbBlockage_create $block [expr {$x - $pin_keepout}] $strip_bottom [expr {$x + $pin_keepout}] \
    [expr {$strip_bottom + $row_height}]
  incr pin_blockages
}
puts "top_strip_cells: $pin_blockages placement blockages under the south pins"

# Open the strip and channels again
foreach blockage $::top_soft_blockages {
  odb::dbBlockage_destroy $blockage
}
puts "top_strip_cells: $moved cells moved into the pin strip"
