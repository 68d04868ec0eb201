# Timing ECO on the routed top

set margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set nanoseconds 1e9

# Read the flat endpoints below the margins
# Setup misses are fixed here. Hold misses would need delay cells, which this stage does not add, so
# it stops on them rather than leave them.
set endpoints [dict create]
set endpoints_of_mode [dict create]
set watched [dict create]
foreach file $::env(ECO_ENDPOINT_FILES) {
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line "\t"] check mode corner endpoint slack start instances target
    switch $check {
      setup {
        # Each endpoint is sized toward the margin written with it: the common one, or the wider one of
        # a register that revision 2 rewires
        if {$target eq ""} {
          error "top_eco: no margin in $file: $line"
        }
        dict lappend endpoints_of_mode $mode $endpoint
        # An endpoint written for several paths (from each register whose output revision 2 loads) is
        # sized on the cells of all of them, toward the widest margin, and judged by its worst.
        set cells [split $instances ,]
        if {[dict exists $endpoints $endpoint]} {
          set target [expr {max($target, [dict get $endpoints $endpoint target])}]
          foreach name [dict get $endpoints $endpoint instances] {
            if {$name ni $cells} {
              lappend cells $name
            }
          }
        }
        if {![dict exists $endpoints $endpoint] || $slack < [dict get $endpoints $endpoint slack]} {
          dict set endpoints $endpoint [dict create slack $slack mode $mode corner $corner start $start \
            instances $cells target $target]
        } else {
          dict set endpoints $endpoint instances $cells
          dict set endpoints $endpoint target $target
        }
      }
      hold {
        error "top_eco: hold at $endpoint in $mode at $corner is $slack ns, under $hold_margin ns"
      }
      fanout {
        # read by the fast corner's sessions, which give these endpoints' hold slack
      }
      watch_hold {
        if {![dict exists $watched $endpoint] || $slack < [dict get $watched $endpoint]} {
          dict set watched $endpoint $slack
        }
      }
      default {
        error "top_eco: unknown line in $file: $line"
      }
    }
  }
  close $stream
}
puts "top_eco: [dict size $endpoints] endpoints below their setup margin, $margin ns or wider"
dict for {endpoint entry} $endpoints {
  puts [format "top_eco: %s %.4f ns in %s at %s from %s, margin %.4f ns" $endpoint [dict get $entry slack] \
    [dict get $entry mode] [dict get $entry corner] [dict get $entry start] [dict get $entry target]]
}

# Time the routed top at the slow corner with the sign-off parasitics of the start
# The sizing is timed in one mode. Endpoints below the margin in several modes are taken in func when
# func has every one of them, and the sign-off times the other modes again.
set modes [lsort -unique [lmap entry [dict values $endpoints] {dict get $entry mode}]]
if {[llength $modes] > 1 && [dict exists $endpoints_of_mode func]} {
  set func_endpoints [dict get $endpoints_of_mode func]
  set others 0
  dict for {endpoint entry} $endpoints {
    if {$endpoint ni $func_endpoints} {
      incr others
    }
  }
  if {$others == 0} {
    puts "top_eco: every endpoint below the margin in [join $modes {, }] is below it in func, which times the sizing"
    set modes func
  }
}
if {[llength $modes] > 1} {
  error "top_eco: endpoints below the margin in several modes ($modes); fix one mode a run"
}
set ::env(VIEW_CORNER) slow
set ::env(LEVEL) swc_top
source flow/scripts/read_corner.tcl
read_db $::env(ECO_START_ODB)
set ::SIGNOFF_MODE [expr {[llength $modes] ? [lindex $modes 0] : "func"}]
set ::clock_tree_built 1
read_sdc constraints/swc_top.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/scripts/lef_via_resistance.tcl
read_spef $::env(ECO_SPEF_SLOW)

# Group the cells into families of one function and several drive strengths
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set families [dict create]
foreach cell [get_lib_cells */sg13g2_*] {
  set name [get_name $cell]
  if {$name in $dont_use || [regexp {^sg13g2_(s?df|dl|lgcp|slgcp|tie|fill|decap|tap|antenna)} $name]} {
    continue
  }
  if {[regexp {^(sg13g2_.+)_([0-9]+)$} $name -> family drive]} {
    dict lappend families $family [list $drive $name]
  }
}
dict for {family sizes} $families {
  dict set families $family [lmap size [lsort -integer -index 0 -unique $sizes] {lindex $size 1}]
}

proc find_endpoint {name} {
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] == 0} {
    error "top_eco: endpoint $name is not in the design"
  }
  return $object
}

proc endpoint_slack {object} {
  return [expr {[[find_timing_paths -path_delay max -to $object] slack] * $::nanoseconds}]
}

proc hold_slack {object} {
  set end [find_timing_paths -path_delay min -to $object]
  if {[llength $end] == 0} {
    return ""
  }
  return [expr {[$end slack] * $::nanoseconds}]
}

# Largest share of its hold slack at the fast corner that any watched endpoint has lost
# Delays shrink less at the fast corner than at the slow one, so the slow corner's loss bounds it.
proc hold_use {} {
  set worst 0.0
  dict for {endpoint start} $::watch_start {
    set slack [hold_slack [dict get $::watch_objects $endpoint]]
    set loss [expr {$start - $slack}]
    set room [expr {[dict get $::watched $endpoint] - $::hold_margin}]
    set worst [expr {max($worst, $room > 0 ? $loss / $room : ($loss > 0 ? 2.0 : 0.0))}]
  }
  return $worst
}

proc worst_setup {} {
  return [expr {[sta::worst_slack_cmd max] * $::nanoseconds}]
}

# Next larger size of an instance's cell, or nothing
proc larger_cell {instance} {
  set cell [get_name [get_lib_cells -of_objects $instance]]
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} $cell -> family drive] || ![dict exists $::families $family]} {
    return ""
  }
  set sizes [dict get $::families $family]
  set index [lsearch -exact $sizes $cell]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return [lindex $sizes [expr {$index + 1}]]
}

# Whether a larger cell fits where the instance stands, over fill cells alone
# A sized cell keeps its origin and orientation, so it may only grow over fillers of its own row.
proc fits_in_place {instance cell} {
  set inst [sta::sta_to_db_inst $instance]
  set master [[ord::get_db] findMaster $cell]
  set box [$inst getBBox]
  set x_min [$box xMin]
  set x_max [expr {$x_min + [$master getWidth]}]
  set y_min [$box yMin]
  set y_max [$box yMax]
  if {$x_max > [[[ord::get_db_block] getCoreArea] xMax]} {
    return 0
  }
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x_max && [$other_box xMax] > $x_min && [$other_box yMin] < $y_max && [$other_box yMax] > $y_min
        && [[$other getMaster] getType] ne "CORE_SPACER"} {
      return 0
    }
  }
  return 1
}

# Slack of every endpoint near the margin, to show what the edits cost elsewhere
proc near_endpoints {limit} {
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay max -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [$end pin]] [expr {[$end slack] * $::nanoseconds}]
  }
  return $slacks
}
set watch_start [dict create]
set watch_objects [dict create]
dict for {endpoint slack} $watched {
  set object [find_endpoint $endpoint]
  set start [hold_slack $object]
  if {$start ne ""} {
    dict set watch_objects $endpoint $object
    dict set watch_start $endpoint $start
  }
}
puts "top_eco: [dict size $watch_start] endpoints watched for hold"
set start_wns [worst_setup]
set start_near [near_endpoints 0.5]
puts [format "top_eco: the top's own worst setup slack %.4f ns, %d endpoints under 0.5 ns" $start_wns \
  [dict size $start_near]]

# Size the cells of each path, the largest gain first, until it meets the margin
# A change is kept only where the top's own worst slack stays within a picosecond, and no endpoint
# that the path's cells reach loses more hold slack than it has at the fast corner.
# Each endpoint's slack in the top alone before any size, so that a size made for one endpoint counts for
# the others on the same path. Sizing stops at the margin, or where no size gains more; the endpoint must
# then stand at the floor at least.
set floor $::env(ECO_SETUP_FLOOR)
set alone_start [dict create]
dict for {endpoint entry} $endpoints {
  dict set alone_start $endpoint [endpoint_slack [find_endpoint $endpoint]]
}
set plan {}
foreach endpoint [lsort -command {apply {{a b} {
    expr {[dict get $::endpoints $a slack] < [dict get $::endpoints $b slack] ? -1 : 1}}}} [dict keys $endpoints]] {
  set entry [dict get $endpoints $endpoint]
  set object [find_endpoint $endpoint]
  if {![dict exists $watch_start $endpoint]} {
    error "top_eco: no hold slack at the fast corner for $endpoint"
  }
  set target [dict get $entry target]
  set flat [expr {[dict get $entry slack] + [endpoint_slack $object] - [dict get $alone_start $endpoint]}]
  if {$flat >= $target} {
    puts [format "top_eco: %s stands at %.4f ns flat after the sizes before it" $endpoint $flat]
    continue
  }
  puts [format "top_eco: %s needs %.4f ns; it stands at %.4f ns flat" $endpoint [expr {$target - $flat}] $flat]
  set candidates [lmap name [dict get $entry instances] {
    set instance [get_cells -quiet $name]
    if {[llength $instance] == 0} {
      error "top_eco: instance $name of the path to $endpoint is not in the design"
    }
    set instance
  }]
  while {$flat < $target} {
    set best ""
    set best_slack [endpoint_slack $object]
    foreach instance $candidates {
      set larger [larger_cell $instance]
      if {$larger eq "" || ![fits_in_place $instance $larger]} {
        continue
      }
      set cell [get_name [get_lib_cells -of_objects $instance]]
      replace_cell $instance $larger
      set slack [endpoint_slack $object]
      set wns [worst_setup]
      set hold [hold_use]
      replace_cell $instance $cell
      if {$wns >= min($start_wns, $margin) - 0.001 && $slack > $best_slack + 0.0005 && $hold <= 1.0} {
        set best $instance
        set best_cell $larger
        set best_slack $slack
      }
    }
    if {$best eq ""} {
      if {$flat < $floor} {
        error [format "top_eco: %s stops at %.4f ns flat, under the floor of %.4f ns" $endpoint $flat $floor]
      }
      puts [format "top_eco: %s stops at %.4f ns flat, above the floor of %.4f ns; no size gains more" $endpoint $flat $floor]
      break
    }
    set from [get_name [get_lib_cells -of_objects $best]]
    replace_cell $best $best_cell
    lappend plan [list [get_full_name $best] $from $best_cell]
    set flat [expr {[dict get $entry slack] + $best_slack - [dict get $alone_start $endpoint]}]
    puts [format "top_eco: size %s from %s to %s, %s to %.4f ns flat" [get_full_name $best] $from $best_cell \
      $endpoint $flat]
  }
}

# Show what the sizes cost the other endpoints near the margin
set end_near [near_endpoints 0.5]
set losses 0
dict for {endpoint slack} $start_near {
  if {[dict exists $end_near $endpoint]} {
    set change [expr {[dict get $end_near $endpoint] - $slack}]
    if {$change < -0.003} {
      puts [format "top_eco: %s loses %.4f ns (%.4f to %.4f)" $endpoint [expr {-$change}] $slack \
        [dict get $end_near $endpoint]]
      incr losses
    }
  }
}
puts [format "top_eco: planned %d sizes; the top's own worst setup slack %.4f to %.4f ns; %d endpoints lose over 3 ps; %.1f%% of the watched hold slack used" \
  [llength $plan] $start_wns [worst_setup] $losses [expr {100 * [hold_use]}]]

# Undo the sizes, open the edit session, and size again
foreach step [lreverse $plan] {
  lassign $step name from to
  replace_cell [get_cells $name] $from
}
source flow/scripts/top_fastroute.tcl
follow_edits
set changed {}
foreach step $plan {
  lassign $step name from to
  replace_cell [get_cells $name] $to
  lappend changed $name
}

# Keep every cell where it stands, the sized ones too; fillers may give way
set block [ord::get_db_block]
set locked {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}

# Place and route the changed cells
set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -lef_res]]
puts "top_eco: follow_edits $result"
if {[dict get $result violations] > 0 || [dict get $result overflow] > 0} {
  error "top_eco: the changed nets route with [dict get $result violations] violations and [dict get $result overflow] overflow"
}
global_route -end_incremental
foreach instance $locked {
  $instance setPlacementStatus PLACED
}

# Fill the gaps that the larger cells left, and check the result
filler_placement $::env(FILL_CELLS)
check_placement -verbose
set faults [check_wiring]
if {$faults > 0} {
  error "top_eco: $faults wiring faults after the ECO"
}

# Write the design and the list of changes
write_db $::env(ECO_OUT_ODB)
# A cell sized more than once is listed once, from its first cell to its last.
set sizes [dict create]
foreach step $plan {
  lassign $step name from to
  if {[dict exists $sizes $name]} {
    set from [lindex [dict get $sizes $name] 0]
  }
  dict set sizes $name [list $from $to]
}
set changes [open $::env(ECO_CHANGES) w]
dict for {name step} $sizes {
  puts $changes "size\t$name\t[join $step \t]"
}
close $changes
puts "top_eco: wrote $::env(ECO_OUT_ODB) with [llength $plan] sizes"
