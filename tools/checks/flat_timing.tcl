# Flat timing of the top with the four slices' netlists and parasitics, one mode and corner a session

source tools/checks/flat_load.tcl

# Report the worst paths and one line of results
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
report_parasitic_annotation
set nanoseconds 1e9
set setup [expr {[sta::worst_slack_cmd max] * $nanoseconds}]
set hold [expr {[sta::worst_slack_cmd min] * $nanoseconds}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * $nanoseconds}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * $nanoseconds}]
set cells [llength [get_cells -hierarchical *]]
puts [format "FLAT_TIMING mode=%s corner=%s setup_wns=%.3f setup_tns=%.3f hold_wns=%.3f hold_tns=%.3f cells=%d" \
  $mode $corner $setup $setup_tns $hold $hold_tns $cells]

# Worst slack over the timed data inputs of each kind of SRAM
foreach kind {2P 1P} {
  set pins 0
  set timed 0
  set hold ""
  set setup ""
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_${kind}_*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[string match *CLK [get_property $pin lib_pin_name]]} continue
      incr pins
      set pin_hold [get_property $pin slack_min]
      set pin_setup [get_property $pin slack_max]
      if {$pin_hold eq "" || $pin_hold eq "INF" || $pin_setup eq "" || $pin_setup eq "INF"} continue
      incr timed
      if {$hold eq "" || $pin_hold < $hold} {
        set hold $pin_hold
        set hold_pin [get_full_name $pin]
      }
      if {$setup eq "" || $pin_setup < $setup} {
        set setup $pin_setup
      }
    }
  }
  if {$timed} {
    puts [format "FLAT_SRAM mode=%s corner=%s kind=%s pins=%d timed=%d hold_wns=%.3f setup_wns=%.3f worst_hold=%s" \
      $mode $corner $kind $pins $timed $hold $setup $hold_pin]
  } else {
    puts "FLAT_SRAM mode=$mode corner=$corner kind=$kind pins=$pins timed=0"
  }
}


# Reset assertion into the memories' controls
# The timer leaves the registers' clear and set arcs out unless told, so the paths on which a reset turns
# a register off and reaches a memory's enable, address or mode inputs are timed here with those arcs,
# whatever launches the reset. Data and bit masks are left out: a memory takes them only with an enable,
# which the reset turns off.
set sta_preset_clear_arcs_enabled 1
set clear_pins [get_pins -hierarchical -filter "lib_pin_name == RESET_B || lib_pin_name == SET_B"]
set memory_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![regexp {CLK$|DIN|BM} [get_property $pin lib_pin_name]]} {
      lappend memory_pins $pin
    }
  }
}
if {[llength $clear_pins] == 0 || [llength $memory_pins] == 0} {
  error "flat_timing: [llength $clear_pins] clear pins and [llength $memory_pins] memory inputs found"
}
set reset_line "FLAT_RESET mode=$mode corner=$corner"
foreach {name delay} {setup max hold min} {
  set paths [find_timing_paths -through $clear_pins -to $memory_pins -path_delay $delay -sort_by_slack \
    -group_path_count 1]
  if {[llength $paths] == 0} {
    append reset_line " ${name}_paths=0"
    continue
  }
  set path [lindex $paths 0]
  append reset_line [format " %s_paths=%d %s_wns=%.3f %s_end=%s" $name [llength $paths] $name \
    [get_property $path slack] $name [get_full_name [get_property $path endpoint]]]
}
report_checks -through $clear_pins -to $memory_pins -path_delay max -format full_clock_expanded -digits 3
report_checks -through $clear_pins -to $memory_pins -path_delay min -format full_clock_expanded -digits 3
puts $reset_line
