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
