# Hand-off constraints of one mode

# Run as: sta -no_init -no_splash -exit scripts/handoff_sdc.tcl, with HANDOFF_MODE, HANDOFF_SDC (output),
# HANDOFF_TIMER_SDC (the timer's own copy), TOP_NETLIST, TOP_SPEF, SLICE_LIB, PLATFORM_DIR and SRAM_DIR.

set mode $::env(HANDOFF_MODE)
set project_sdc constraints/swc_top.sdc
set output $::env(HANDOFF_SDC)
puts "handoff sdc: mode $mode from $project_sdc"

# Read the slow corner, the routed top and its parasitics
source scripts/read_top_netlist.tcl
read_spef $::env(TOP_SPEF)

# Record the text of each object query, so that a constraint can be written with the query it was given
namespace eval handoff {
  variable queries [dict create]
  variable commands {}
}
proc handoff::remember_query {command code result operation} {
  variable queries
  if {$code == 0 && $result ne ""} {
    dict set queries $result "\[[regsub -all {\s+} [string trim $command] { }]\]"
  }
}
foreach query {get_ports get_pins get_clocks get_cells get_nets all_inputs all_outputs all_clocks all_registers} {
  trace add execution $query leave handoff::remember_query
}

# Record each constraint that the project file itself runs, with its line there
# Only the nearest sourced frame counts, so a constraint set inside a procedure of another sourced file
# is missed here and caught by the check, which compares the written file with the timer's reading.
proc handoff::remember_command {command operation} {
  variable commands
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      if {[file tail [dict get $frame file]] eq "swc_top.sdc"} {
        lappend commands [list [dict get $frame line] $command]
      }
      return
    }
  }
}
set constraint_commands {create_clock create_generated_clock set_clock_latency set_clock_uncertainty
  set_clock_transition set_clock_groups set_propagated_clock set_timing_derate set_case_analysis
  set_driving_cell set_drive set_load set_input_transition set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
  set_max_fanout group_path set_sense set_data_check set_clock_gating_check set_ideal_network}
foreach command $constraint_commands {
  trace add execution $command enter handoff::remember_command
}

# Run the project constraints for a built clock tree, as the routed views do
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $project_sdc
set_propagated_clock [all_clocks]
foreach command $constraint_commands {
  trace remove execution $command enter handoff::remember_command
}
if {[llength $handoff::commands] == 0} {
  error "handoff sdc: $project_sdc ran no constraint"
}

# Write one word of a constraint, an object list by its query or else by its names
proc handoff::word {word} {
  variable queries
  if {[dict exists $queries $word]} {
    return [dict get $queries $word]
  }
  if {[llength $word] > 0 && [regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $word 0] -> type]} {
    set getter [dict get {Pin get_pins Port get_ports Clock get_clocks Instance get_cells Net get_nets} $type]
    set names [lmap object $word {
      expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}
    }]
    return "\[$getter {[join $names]}\]"
  }
  if {[regexp {^[-\w.*]+$} $word]} {
    return $word
  }
  return [list $word]
}

# Find the comment block that heads a line of the project file
# Walking up, the braces are counted, so that a comment inside another branch of an if is passed over.
set channel [open $project_sdc r]
set lines [split [read $channel] "\n"]
close $channel
proc handoff::comment_above {lines line_number} {
  set depth 0
  for {set index [expr {$line_number - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {[string match "#*" $text]} {
      if {$depth > 0} continue
      set last $index
      while {$index > 0 && [string match "#*" [string trim [lindex $lines [expr {$index - 1}]]]]} {
        incr index -1
      }
      return [list $index $last]
    }
    foreach character [lreverse [split $text ""]] {
      if {$character eq "\}"} {
        incr depth
      } elseif {$character eq "\{" && $depth > 0} {
        incr depth -1
      }
    }
  }
  return {}
}

# Find each reference pin and its clock's arrival there, early and late, on the rising edge
set references [dict create]
foreach entry $handoff::commands {
  set command [lindex $entry 1]
  set position [lsearch -exact $command -reference_pin]
  if {$position < 0} continue
  set clock [lindex $command [expr {[lsearch -exact $command -clock] + 1}]]
  set pin [lindex $command [expr {$position + 1}]]
  if {[dict exists $references $clock]} continue
  with_output_to_variable arrivals [list report_arrival $pin]
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $arrivals -> early late]} {
    error "handoff sdc: cannot read the arrival of $clock at [get_full_name $pin]: $arrivals"
  }
  dict set references $clock [list [get_full_name $pin] $early $late]
}

# Write the constraints in the order they ran, each comment block of the project file once
set channel [open $output w]
puts $channel "# Compare core constraints, mode $mode"
puts $channel "#"
puts $channel "# Generated by scripts/handoff_sdc.tcl from $project_sdc on the routed top; do not edit."
puts $channel "# The port budgets count from the clock arrival at a reference pin, the register clock pin that the"
puts $channel "# sign-off command's constraint procedure takes for the mean clock arrival at the registers, resolved here at the"
puts $channel "# slow corner with the sign-off parasitics. Read the routed netlist with propagated clocks, as below."
puts $channel "# The rising edge of each clock then arrives at its reference pin as follows at the slow corner, in ns"
puts $channel "# after the edge at the clock port, with the derates and source latency."
dict for {clock reference} $references {
  lassign $reference pin early late
  puts $channel "#   $clock at $pin: $early early, $late late"
}
set written {}
foreach entry $handoff::commands {
  lassign $entry line_number command
  set block [handoff::comment_above $lines $line_number]
  if {$block ne "" && $block ni $written} {
    lappend written $block
    puts $channel ""
    lassign $block first last
    foreach comment [lrange $lines $first $last] {
      puts $channel [string trim $comment]
    }
  }
  puts $channel [join [lmap word $command {handoff::word $word}] " "]
}
puts $channel ""
puts $channel "# Clock trees"
puts $channel "# Clocks are propagated, because the netlist holds the built trees."
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
puts "handoff sdc: wrote [llength $handoff::commands] constraints to $output"

# Keep the timer's own reading for the check of the written file
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_TIMER_SDC)
