# Hand-off constraints check

# Run as: sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl, with HANDOFF_SDC, HANDOFF_TIMER_SDC,
# TOP_NETLIST, SLICE_LIB, PLATFORM_DIR and SRAM_DIR. Fails on a message while the file is read, on an
# unconstrained endpoint or other gap, and where the timer reads the file otherwise than the project's
# constraints of the same mode.

set sdc $::env(HANDOFF_SDC)
set failures {}
puts "check sdc: $sdc"

# Read the slow corner and the routed top, with the slices and memories as their timing views
source scripts/read_top_netlist.tcl

# Read the file, where any message counts, a name that matches nothing among them
# The timer's capture catches an error itself, so the error is kept aside here.
proc read_handoff {path} {
  if {[catch {read_sdc $path} error]} {
    set ::read_error $error
  }
}
set read_error ""
with_output_to_variable messages [list read_handoff $sdc]
foreach line [split [string trim "$messages\n$read_error"] "\n"] {
  if {$line ne ""} {
    lappend failures "read: $line"
  }
}

# Find unconstrained endpoints, unclocked registers, loops and generated clocks without a source
with_output_to_variable gaps {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
foreach line [split [string trim $gaps] "\n"] {
  if {$line ne ""} {
    lappend failures "setup: $line"
  }
}

# Compare the timer's reading of the file with its reading of the project constraints
proc constraint_lines {path} {
  set channel [open $path r]
  set lines [lsort [lmap line [split [read $channel] "\n"] {
    expr {[string match "#*" $line] || [string trim $line] eq "" ? [continue] : $line}
  }]]
  close $channel
  return $lines
}
set written [file join [file dirname $::env(HANDOFF_TIMER_SDC)] reread_[file tail $sdc]]
write_sdc -no_timestamp -digits 4 $written
set expected [constraint_lines $::env(HANDOFF_TIMER_SDC)]
set found [constraint_lines $written]
if {[llength $expected] == 0} {
  lappend failures "compare: $::env(HANDOFF_TIMER_SDC) holds no constraint"
}
set missing [lmap line $expected {expr {$line in $found ? [continue] : $line}}]
set extra [lmap line $found {expr {$line in $expected ? [continue] : $line}}]
foreach line [lrange $missing 0 4] {
  lappend failures "compare: missing $line"
}
foreach line [lrange $extra 0 4] {
  lappend failures "compare: not in the project constraints: $line"
}
if {[llength $missing] + [llength $extra] > 10} {
  lappend failures "compare: [llength $missing] lines missing and [llength $extra] extra in all"
}

# Report and fail
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check sdc: $sdc failed [llength $failures] checks"
  exit 1
}
puts "check sdc: $sdc passed, [llength $found] constraints as the timer writes them"
