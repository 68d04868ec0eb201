# East-west traffic of the top at vertical cut lines

# Count the signal nets that cross each vertical line of the die, and name the units at their ends.
# A net crosses a line when its pins lie on both sides.
read_db $::env(CUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set step [expr {round($::env(CUT_STEP) * $dbu)}]
set report $::env(CUT_REPORT)

# Name the register group of an instance, or none for a cell that is traced through
# Synthesis keeps the names of registers and memories only, so combinational cells, buffers and
# inverters are traced through to the registers, memories, slices and ports at either end.
proc group_of {inst} {
  set name [$inst getName]
  if {[regexp {^u_slice[0-3]$} $name]} {
    return slice
  }
  if {[regexp {^u_hist[0-3]_[01]\.} $name]} {
    return hist_memory
  }
  if {[regexp {^(u_[a-z_]+?)[0-9]*\.([A-Za-z_0-9.]+?)(\\?\[|\$|$)} $name -> unit register]} {
    return "$unit.$register"
  }
  return ""
}

# Reduce a register group to its unit
proc unit_of_group {group} {
  return [lindex [split $group .] 0]
}

# Find the register groups nearest a net, up to a few cells away through unnamed cells
# Control logic joins most data paths through a select or an enable, so the group met most often
# within the reach is taken as the net's end.
proc nearest_groups {net direction} {
  set found {}
  set visited [dict create [$net getName] 1]
  set frontier [list $net]
  for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {$direction eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set group [group_of $inst]
        if {$group ne ""} {
          lappend found $group
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [dict exists $visited [$other_net getName]]} continue
          if {$direction eq "back" ? [$other isInputSignal] : [$other isOutputSignal]} {
            dict set visited [$other_net getName] 1
            lappend next $other_net
          }
        }
      }
      if {[llength [$current getBTerms]]} {
        lappend found port
      }
    }
    if {[llength $found]} break
    set frontier $next
  }
  return $found
}

# Take the group met most often
proc main_group {groups} {
  if {![llength $groups]} {
    return unknown
  }
  array set counts {}
  foreach group $groups {
    incr counts($group)
  }
  set best [lindex $groups 0]
  foreach group [array names counts] {
    if {$counts($group) > $counts($best)} {
      set best $group
    }
  }
  return $best
}

# Name the units at a net's ends
proc units_of {groups} {
  set units {}
  foreach group $groups {
    lappend units [unit_of_group $group]
  }
  return [join [lsort -unique $units] ,]
}

# Collect each signal net's span and its ends
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
  set xs {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] < 2} continue
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lsort -integer $xs]
  set kind [string tolower [$net getSigType]]
  set source [main_group [nearest_groups $net back]]
  set sinks [lsort -unique [nearest_groups $net forward]]
  set ends "[unit_of_group $source] -> [units_of $sinks]"
  set register_ends "$source -> [join [lrange $sinks 0 2] ,][expr {[llength $sinks] > 3 ? ",..." : ""}]"
  lappend spans [list [lindex $xs 0] [lindex $xs end] $kind $ends $register_ends $points]
}
puts "cut_crossings: [llength $spans] nets with two or more pins"

# Count the crossings at each line
set out [open $report w]
puts $out "x_um,nets"
set worst_x 0
set worst_count -1
for {set x [expr {[$die xMin] + $step}]} {$x < [$die xMax]} {incr x $step} {
  set count 0
  foreach span $spans {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
      incr count
    }
  }
  puts $out "[format %.1f [expr {$x / double($dbu)}]],$count"
  if {$count > $worst_count} {
    set worst_count $count
    set worst_x $x
  }
}
close $out

# Break down the worst line, and any line asked for, by the units at the ends
set lines [list $worst_x]
foreach x_um [split [expr {[info exists ::env(CUT_LINES)] ? $::env(CUT_LINES) : ""}] " "] {
  if {$x_um ne ""} {
    lappend lines [expr {round($x_um * $dbu)}]
  }
}
foreach x $lines {
  array unset by_ends
  set count 0
  foreach span $spans {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
      set key "[lindex $span 2]: [lindex $span 3]"
      incr by_ends($key)
      incr count
    }
  }
  puts "cut_crossings: line x = [format %.1f [expr {$x / double($dbu)}]] um, $count nets"
  set rows {}
  foreach key [array names by_ends] {
    lappend rows [list $by_ends($key) $key]
  }
  foreach row [lsort -integer -decreasing -index 0 $rows] {
    puts [format "  %5d  %s" {*}$row]
  }

  # List the register groups behind the most crossings
  array unset by_registers
  foreach span $spans {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
      incr by_registers([lindex $span 4])
    }
  }
  set rows {}
  foreach key [array names by_registers] {
    lappend rows [list $by_registers($key) $key]
  }
  puts "  register groups, the first 40:"
  foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 39] {
    puts [format "  %5d  %s" {*}$row]
  }
}

# Count the nets that leave an area, such as the band between a slice and a memory
if {[info exists ::env(CUT_AREA)] && $::env(CUT_AREA) ne ""} {
  lassign [lmap value $::env(CUT_AREA) {expr {round($value * $dbu)}}] x1 y1 x2 y2
  array unset by_ends
  array unset by_registers
  set count 0
  foreach span $spans {
    set inside 0
    set outside 0
    foreach point [lindex $span 5] {
      lassign $point x y
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        incr inside
      } else {
        incr outside
      }
    }
    if {$inside && $outside} {
      incr count
      set key "[lindex $span 2]: [lindex $span 3]"
      incr by_ends($key)
      set key [lindex $span 4]
      incr by_registers($key)
    }
  }
  puts "cut_crossings: area $::env(CUT_AREA) um, $count nets leave it"
  foreach table {by_ends by_registers} {
    set rows {}
    foreach key [array names $table] {
      lappend rows [list [set [set table]($key)] $key]
    }
    foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 39] {
      puts [format "  %5d  %s" {*}$row]
    }
    puts "  --"
  }
}
