# Clock skew over the flat design, the top's and the slices' registers together

source tools/checks/flat_load.tcl

# Latest arrival of each clock at every register clock pin, memories apart
# One arrival kind for every pin keeps the early and late derates out of the spread.
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [get_property $pin instance]
  set kind [expr {[string match RM_* [get_property $instance ref_name]] ? "memory" : "register"}]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    puts "SKEW_UNTIMED pin=[get_full_name $pin]"
    continue
  }
  foreach clock [get_property $pin clocks] {
    set name [get_property $clock full_name]
    lappend arrivals($name,$kind) [list $arrival [get_full_name $pin]]
  }
  incr registers
}
puts "clock_skew: $registers clock pins"

# Report the spread of each clock
foreach key [lsort [array names arrivals]] {
  lassign [split $key ,] clock kind
  set sorted [lsort -real -index 0 $arrivals($key)]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  puts [format "SKEW clock=%s kind=%s pins=%d earliest=%.3f latest=%.3f skew=%.3f" $clock $kind \
    [llength $sorted] $earliest $latest [expr {$latest - $earliest}]]
  puts "  earliest at $earliest_pin"
  puts "  latest at $latest_pin"
}

# Each SRAM clock pin's arrival against the earliest register that launches into its macro
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_2P_*"] {
  set launch ""
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[string match *CLK [get_property $pin lib_pin_name]]} continue
    foreach cell [get_fanin -to $pin -startpoints_only -only_cells -flat] {
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin eq ""} continue
      set arrival [get_property $clock_pin arrival_max_rise]
      if {$arrival ne "" && ($launch eq "" || $arrival < $launch)} {
        set launch $arrival
      }
    }
  }
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![string match *CLK [get_property $pin lib_pin_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $launch eq ""} {
      puts "SRAM_CLOCK_UNTIMED pin=[get_full_name $pin]"
      continue
    }
    puts [format "SRAM_CLOCK pin=%s arrival=%.3f launch=%.3f offset=%.3f" [get_full_name $pin] $arrival $launch \
      [expr {$launch - $arrival}]]
  }
}

# Report the tool's own latency and path skew, with derates, for comparison
report_clock_latency -digits 3
report_clock_skew -digits 3
