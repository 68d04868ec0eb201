# Clock arrivals over the flat design

source tools/checks/flat_load.tcl

# Sort every rising-edge clock pin by clock, scope and kind
# Each pin counts at the middle of its early and late arrival, so the derates and the source latency of
# ctl_clk, which are symmetric, drop out. Clock gates and other cells that drive a clock are no sinks.
# Memory clock pins count in full, the BIST ports' too, which the timer takes for no register clock.
set untimed 0
foreach clock {clk ctl_clk} {
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  set listed [lmap pin $pins {get_full_name $pin}]
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {![string match *CLK [get_property $pin lib_pin_name]] || [get_full_name $pin] in $listed} continue
      if {$clock in [lmap found [get_property $pin clocks] {get_property $found full_name}]} {
        lappend pins $pin
      }
    }
  }
  foreach pin $pins {
    set instance [get_property $pin instance]
    set drives_clock 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} continue

    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      puts "CLOCK_ARRIVAL_UNTIMED clock=$clock pin=[get_full_name $pin]"
      incr untimed
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    set kind [expr {[string match RM_* [get_property $instance ref_name]] ? "memory" : "register"}]
    set scopes [list flat]
    if {![string match u_slice* [get_full_name $pin]]} {
      lappend scopes top
    }
    foreach scope $scopes {
      lappend arrivals($clock,$scope,$kind) [list $arrival [get_full_name $pin]]
    }
  }
}

# Report each group
foreach clock {clk ctl_clk} {
  foreach scope {flat top} {
    foreach kind {register memory} {
      if {![info exists arrivals($clock,$scope,$kind)]} {
        puts "CLOCK_ARRIVAL corner=$corner clock=$clock scope=$scope kind=$kind pins=0"
        continue
      }
      set sorted [lsort -real -index 0 $arrivals($clock,$scope,$kind)]
      set sum 0.0
      foreach entry $sorted {
        set sum [expr {$sum + [lindex $entry 0]}]
      }
      lassign [lindex $sorted 0] earliest earliest_pin
      lassign [lindex $sorted end] latest latest_pin
      puts [format "CLOCK_ARRIVAL corner=%s clock=%s scope=%s kind=%s pins=%d earliest=%.3f mean=%.3f latest=%.3f" \
        $corner $clock $scope $kind [llength $sorted] $earliest [expr {$sum / [llength $sorted]}] $latest]
      puts "  earliest at $earliest_pin"
      puts "  latest at $latest_pin"
    }
  }
}
puts "clock_arrivals: $corner corner, $untimed clock pins without an arrival"
