# Flat endpoints below the ECO margins, one mode and corner a session

source tools/checks/flat_load.tcl

set nanoseconds 1e9
set out [open $::env(ECO_ENDPOINTS) w]
puts $out "# check\tmode\tcorner\tendpoint\tslack_ns\tstartpoint\tinstances\tmargin_ns"

# Find the start pin of a path and the top's data-path instances after it
# Clock tree cells, the slices' own cells and the ports are left out.
proc path_instances {path} {
  set pins [lreverse [$path pins]]
  set first 0
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      set first [expr {[lsearch -exact $pins $pin] + 1}]
    }
  }
  set names {}
  foreach pin [lrange $pins $first end] {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[string first / $name] >= 0} {
      continue
    }
    if {[lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  set start [get_full_name [lindex $pins [expr {max($first - 1, 0)}]]]
  return [list $start [join $names ,]]
}

# Write the endpoints that a path's instances reach, whose hold a faster path could break
proc write_fanout {out instances} {
  set outputs {}
  foreach name $instances {
    lappend outputs {*}[get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  }
  foreach endpoint [get_fanout -from $outputs -endpoints_only] {
    puts $out [format "fanout\t%s\t%s\t%s\t\t\t" $::env(CHECK_MODE) $::env(CHECK_CORNER) [get_full_name $endpoint]]
  }
}

# Write the worst path of each endpoint given, with the margin that the ECO must reach there
proc write_ends {out check ends margin} {
  foreach end $ends {
    set path [$end path]
    lassign [path_instances $path] start instances
    puts $out [format "%s\t%s\t%s\t%s\t%.4f\t%s\t%s\t%.4f" $check $::env(CHECK_MODE) $::env(CHECK_CORNER) \
      [get_full_name [$end pin]] [expr {[$end slack] * $::nanoseconds}] $start $instances $margin]
    if {$check eq "setup"} {
      write_fanout $out [split $instances ,]
    }
  }
  return [llength $ends]
}

# Write the endpoints whose slack lies below the margin
proc write_endpoints {out check delay margin} {
  set ends [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  return [write_ends $out $check $ends $margin]
}
set setup_count [write_endpoints $out setup max $::env(ECO_SETUP_MARGIN)]
set hold_count [write_endpoints $out hold min $::env(ECO_HOLD_MARGIN)]

# Registers that revision 2 rewires keep wider setup margins
# Revision 2 puts spare gates into the data paths of the registers named as old_d, new_d or move_flop
# in its connection list, and loads the outputs of those named as q with its own gates. Each costs
# paths time that this base must hold in hand: the data pins of the first kind and the paths that
# leave the second kind are written with their wider margins where they lie below them and over the
# common one.
source flow/scripts/top_rev2_registers.tcl
set rewired [rev2_registers $::env(ECO_REWIRED)]
dict for {role registers} $rewired {
  if {[llength $registers] == 0} {
    error "eco_endpoints: no register of role $role in $::env(ECO_REWIRED)"
  }
}

set rewired_flops [rev2_flops eco_endpoints [lsort -unique [concat {*}[dict values $rewired]]]]
set rewired_count 0
# The registers whose outputs revision 2 reads come first, as they stand first in its connection list.
foreach role {read data} {
  foreach register [dict get $rewired $role] {
    set flop [dict get $rewired_flops $register]
    if {$role eq "data"} {
      set margin $::env(ECO_REWIRED_MARGIN)
      set ends [find_timing_paths -path_delay max -to [get_pins -of_objects $flop -filter "lib_pin_name == D"] \
        -slack_max $margin]
    } else {
      set margin $::env(ECO_READ_MARGIN)
      set ends [find_timing_paths -path_delay max -from [get_pins -of_objects $flop -filter "lib_pin_name == CLK"] \
        -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    foreach end $ends {
      if {[$end slack] * $::nanoseconds >= $::env(ECO_SETUP_MARGIN)} {
        incr rewired_count [write_ends $out setup [list $end] $margin]
      }
    }
  }
}

# Hold slack of the endpoints that the setup fixes will speed up
set watched 0
if {[info exists ::env(ECO_WATCH)] && [file exists $::env(ECO_WATCH)]} {
  set watch [open $::env(ECO_WATCH)]
  foreach endpoint [split [string trim [read $watch]] "\n"] {
    if {$endpoint eq ""} {
      continue
    }
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $endpoint]
    }
    if {[llength $pins] == 0} {
      error "eco_endpoints: watched endpoint $endpoint is not in the design"
    }
    set end [find_timing_paths -path_delay min -to $pins]
    if {[llength $end] == 0} {
      continue
    }
    puts $out [format "watch_hold\t%s\t%s\t%s\t%.4f\t\t" $::env(CHECK_MODE) $::env(CHECK_CORNER) $endpoint \
      [expr {[$end slack] * $::nanoseconds}]]
    incr watched
  }
  close $watch
}
close $out
puts [format "ECO_ENDPOINTS mode=%s corner=%s setup_below=%d rewired_below=%d hold_below=%d watched=%d setup_wns=%.3f hold_wns=%.3f" \
  $::env(CHECK_MODE) $::env(CHECK_CORNER) $setup_count $rewired_count $hold_count $watched \
  [expr {[sta::worst_slack_cmd max] * $nanoseconds}] [expr {[sta::worst_slack_cmd min] * $nanoseconds}]]
