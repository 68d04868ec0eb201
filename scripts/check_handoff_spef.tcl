# Parasitics against a level's netlist

# Run as: sta -no_init -no_splash -exit scripts/check_handoff_spef.tcl, with LEVEL (swc_top or swc_slice),
# LEVEL_NETLIST, LEVEL_SPEF, SLICE_LIB (for the top), PLATFORM_DIR and SRAM_DIR. Fails on a message while
# the file is read and on any loaded net of the netlist without parasitics.

set level $::env(LEVEL)
set spef $::env(LEVEL_SPEF)
puts "check spef: $spef on $::env(LEVEL_NETLIST)"

# Read the slow views and the netlist
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$level eq "swc_top"} {
  read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $::env(SLICE_LIB)
} else {
  read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
}
read_verilog $::env(LEVEL_NETLIST)
link_design $level

# Read the parasitics, where any message fails
set failures {}
proc read_parasitics {path} {
  if {[catch {read_spef $path} error]} {
    set ::read_error $error
  }
}
set read_error ""
with_output_to_variable messages [list read_parasitics $spef]
foreach line [split [string trim "$messages\n$read_error"] "\n"] {
  if {$line ne ""} {
    lappend failures "read: $line"
  }
}

# Count the drivers left without parasitics, where a driver with no load has no wire to extract
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  lappend failures "annotation: cannot read the report: [string range $annotation 0 200]"
}
set unloaded {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  set name [string trim $line]
  if {$name eq "" || $section eq ""} continue
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] == 1} {
    set loads [lmap other [get_pins -quiet -of_objects $net] {
      expr {[get_property $other direction] eq "input" ? $other : [continue]}
    }]
    set ports [lmap port [get_ports -quiet -of_objects $net] {
      expr {[get_property $port direction] eq "output" ? $port : [continue]}
    }]
    if {$section eq "unannotated" && [llength $loads] + [llength $ports] == 0} {
      lappend unloaded $name
      continue
    }
  }
  lappend failures "annotation: $section driver $name"
}
if {[llength $unloaded]} {
  puts "check spef: [llength $unloaded] drivers without a load and without parasitics: [lrange $unloaded 0 [expr {[info exists ::env(CHECK_ALL)] ? "end" : 4}]]"
}

# Report and fail
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check spef: $spef failed [llength $failures] checks"
  exit 1
}
puts "check spef: $spef annotates every driver of $level"
