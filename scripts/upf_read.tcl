# Power intent through the timer's UPF reader

# Run as: openroad -no_init -no_splash -exit scripts/upf_read.tcl, with UPF_FILE, TOP_DEF, SLICE_LEF,
# PLATFORM_DIR, SRAM_DIR and UPF_WORK (a scratch folder). The reader stops at the first command it
# refuses, so each command of the file, its loops unrolled, is given to it alone in turn. Prints one
# line for each, and exits 1 where the reader refused any.

source [file join [file dirname [info script]] upf_commands.tcl]
set upf $::env(UPF_FILE)
set work $::env(UPF_WORK)
file mkdir $work

# Read the routed top
source [file join [file dirname [info script]] read_top_def.tcl]

# Give a command to the reader alone, and return its refusal, or its messages where it took the command
proc read_alone {command path} {
  set channel [open $path w]
  puts $channel $command
  close $channel
  set status [catch {tee -quiet -variable messages [list read_upf -file $path]} message]
  set messages [string trim [regsub -all {\[INFO [^\n]*\n?} $messages ""]]
  return [list $status [expr {$status ? "$messages $message" : $messages}]]
}

# Give the reader one command at a time, and each refused one again without the option it named
set refused 0
set index 0
foreach command [upf_commands $upf] {
  incr index
  set path [file join $work command_$index.upf]
  lassign [read_alone $command $path] status message
  set name [lindex $command 0]
  if {!$status} {
    puts "upf read: accepted $name ([string range $command 0 90])[expr {$message eq "" ? "" : " with: $message"}]"
    continue
  }
  incr refused
  puts "upf read: refused $name ([string range $command 0 90]): $message"
  set dropped {}
  while {$status && [regexp {(-\w+) is not a known keyword or flag} $message -> option]} {
    set position [lsearch -exact $command $option]
    set next [lindex $command [expr {$position + 1}]]
    set width [expr {$next eq "" || [string match -* $next] ? 1 : 2}]
    set command [lreplace $command $position [expr {$position + $width - 1}]]
    lappend dropped $option
    lassign [read_alone $command $path] status message
  }
  if {[llength $dropped]} {
    puts "upf read:   without [join $dropped {, }]: [expr {$status ? "refused: $message" : "accepted"}][expr {!$status && $message ne "" ? " with: $message" : ""}]"
  }
}
puts "upf read: $refused of $index commands refused"
exit [expr {$refused > 0}]
