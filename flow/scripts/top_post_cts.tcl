# Top timing repair after the clock tree

# Put the spare flops on leaves of the built tree
source $::env(TOP_SCRIPTS)/spare_clocks.tcl
spare_clocks_attach

# Read the constraints again, so that port budgets count from the built tree's mean arrival
# The stock flow has dropped SDC_FILE by this step, so the path comes under a name of its own.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc -mode func $::env(TOP_CONSTRAINTS)
estimate_parasitics -placement

# Root of the strip's subtree, found before the SRAMs' root joins the trunk: the load of the first trunk
# net beside the next trunk buffer
set block [ord::get_db_block]
set strip_roots {}
foreach iterm [[$block findNet clk_trunk0_out] getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "clk_trunk1"} {
    lappend strip_roots [[$iterm getInst] getName]
  }
}
if {[llength $strip_roots] != 1} {
  error "top_post_cts: the strip's subtree has [llength $strip_roots] roots on clk_trunk0_out: $strip_roots"
}

# Build the SRAMs' tree from the band's root, then move it to the trunk tap that sets their planned
# offset at the fast corner
source $::env(TOP_SCRIPTS)/sram_clock.tcl
set trunk_nets [list clk]
for {set index 0} {[$block findNet clk_trunk${index}_out] ne "NULL"} {incr index} {
  lappend trunk_nets clk_trunk${index}_out
}
sram_clock_tree [lindex $trunk_nets end] $::env(SRAM_CTS_ARGS)
sram_clock_tap $trunk_nets $::env(SRAM_CLOCK_OFFSET) fast

# Earliest and latest register arrival inside a slice, from its timing view at the pin's slew
proc slice_tree_range {lib slew} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set range {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;"
    append pattern {\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"}
    if {![regexp $pattern $text -> template values]} {
      error "top_post_cts: no $kind clock tree path in $lib"
    }
    if {![regexp "lu_table_template\\($template\\) \\{\[^\\}\]*index_1\\(\"(\[^\"\]+)\"" $text -> index]} {
      error "top_post_cts: no table $template in $lib"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    set delay [lindex $delays end]
    for {set step 1} {$step < [llength $slews]} {incr step} {
      set upper [lindex $slews $step]
      if {$slew <= $upper} {
        set lower [lindex $slews $step-1]
        set share [expr {($slew - $lower) / ($upper - $lower)}]
        set delay [expr {[lindex $delays $step-1] + $share * ([lindex $delays $step] - [lindex $delays $step-1])}]
        break
      }
    }
    lappend range $delay
  }
  return $range
}

# Flat register arrivals at the slow corner: the south strip's apart, the rest with the slices' own trees
set slice_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[string match u_slice? [$inst getName]] ? [[$inst getBBox] yMin] : [continue]}
}]]
set strip_times {}
set other_times {}
dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
  if {[string match RM_* [get_property [$pin instance] ref_name]]} {
    continue
  } elseif {[[[$block findInst [get_full_name [$pin instance]]] getBBox] yMax] <= $slice_bottom} {
    lappend strip_times $time
  } else {
    lappend other_times $time
  }
}
set slice_lib [lsearch -inline [split $::env(SLOW_LIB_FILES)] *swc_slice_slow.lib]
foreach slice [get_cells u_slice?] {
  set pin [get_pins [get_full_name $slice]/clk]
  set arrival [scene_arrival $pin slow]
  lassign [slice_tree_range $slice_lib [get_property $pin slew_max_rise]] earliest latest
  lappend other_times [expr {$arrival + $earliest}] [expr {$arrival + $latest}]
}
set strip_span [list [tcl::mathfunc::min {*}$strip_times] [tcl::mathfunc::max {*}$strip_times]]
set other_span [list [tcl::mathfunc::min {*}$other_times] [tcl::mathfunc::max {*}$other_times]]
puts [format "top_post_cts: south strip registers %.3f to %.3f ns, the rest %.3f to %.3f ns at slow" \
  {*}$strip_span {*}$other_span]

# Put the strip's root on the latest trunk tap that keeps the flat skew within the budget, or else on
# the tap of least skew
# Routing delays the band's long tree more than the strip's short subtree: in the first routed top on
# these trees the band's latest registers came 0.63 ns later than estimated here, the strip's 0.11 ns,
# and the strip's registers ended as the earliest of both levels.
proc strip_cost {strip other budget shift} {
  set skew [expr {max([lindex $other 1], [lindex $strip 1] + $shift) - min([lindex $other 0], [lindex $strip 0] + $shift)}]
  expr {$skew <= $budget ? -$shift : 100.0 + $skew}
}
tap_move [lindex $strip_roots 0] [net_arrivals $trunk_nets slow] \
  [list strip_cost $strip_span $other_span $::env(STRIP_SKEW_BUDGET)] slow
estimate_parasitics -placement

# Read the constraints again, since the budgets follow the registers' mean arrival
read_sdc -mode func $::env(TOP_CONSTRAINTS)
estimate_parasitics -placement

# Delay the control clock's tree until it meets the core clock's at the bridge
# Both sides of the bridge then see the same edge, so neither setup nor hold is spent on skew.
proc bridge_latency {clock} {
  set times {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict for {pin time} $pins {
      if {[string match u_bridge.* [get_full_name $pin]]} {
        lappend times $time
      }
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set port_net [get_full_name [get_nets -of_objects [get_ports ctl_clk]]]
for {set added 0} {$added < 24} {incr added} {
  set gap [expr {[bridge_latency clk] - [bridge_latency ctl_clk]}]
  puts [format "top_post_cts: bridge registers of clk lie %.3f ns after those of ctl_clk" $gap]
  if {$gap < 0.1} break
  insert_buffer -net $port_net -buffer_cell sg13g2_buf_4 -buffer_name ctl_clk_delay$added -net_name ctl_clk_delay$added
  estimate_parasitics -placement
}

# Add the repair's extra hold at the control port and the scan_shift mode
source $::env(TOP_SCRIPTS)/top_repair_modes.tcl
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalize the new cells
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
