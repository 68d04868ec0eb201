# Top scan chain trace

read_db $::env(TRACE_DB)
set block [ord::get_db_block]
set failures {}

# Find the pins that a net reaches through buffers, inverters and delay cells, and through the
# two-input clamp gates if asked; the layout renames the clamp cells, so they go by their kind
# Returns pairs of pin and the count of inversions on the way.
proc reached_pins {net {clamps 0}} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port:[$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set through [expr {[regexp {^sg13g2_(buf|inv|dlygate[0-9a-z]*)_} $master] || ($clamps && [regexp {^sg13g2_(and2|or2)_} $master])}]
      if {$through} {
        set next [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        if {[regexp {and2|or2} $master]} {
          set next [[$inst findITerm X] getNet]
        }
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inversions + [string match *inv* $master]}]]
        }
      } elseif {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop:[$inst getName] $inversions]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend found [list block:[$inst getName]/[[$iterm getMTerm] getName] $inversions]
      }
    }
  }
  return $found
}

source [file join [file dirname [info script]] top_clock_source.tcl]

# Trace the top's own chains from scan input to scan output
set on_chain {}
foreach {chain clock} {8 clk 9 clk 10 ctl_clk} {
  puts "scan_trace: chain $chain"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  set last ""
  while 1 {
    set reached [reached_pins $net]
    if {[llength $reached] != 1} {
      lappend failures "chain $chain: after [expr {$last eq "" ? "scan_in" : $last}] the chain reaches [llength $reached] scan pins: [lrange $reached 0 3]"
      break
    }
    lassign [lindex $reached 0] pin inversions
    if {$inversions % 2} {
      lappend failures "chain $chain: the path to $pin inverts"
    }
    if {$pin eq "port:scan_out\[$chain\]"} break
    if {![string match flop:* $pin]} {
      lappend failures "chain $chain: after $last the chain reaches $pin"
      break
    }
    set name [string range $pin 5 end]
    if {[dict exists $on_chain $name]} {
      lappend failures "chain $chain: $name is passed twice"
      break
    }
    dict set on_chain $name $chain
    set inst [$block findInst $name]
    set found_clock [clock_source_of [$inst findITerm CLK]]
    if {$found_clock ne $clock} {
      lappend failures "chain $chain: $name is clocked by '$found_clock', not $clock"
    }
    if {[[$inst findITerm VDD] getNet] eq "NULL" || [[[$inst findITerm VDD] getNet] getName] ne "VDD"} {
      lappend failures "chain $chain: $name is not on VDD"
    }
    incr count
    set last $name
    set net [[$inst findITerm Q] getNet]
  }
  if {[regexp {^(u_(core|control)_reset_sync\.(release|sync)|u_pwr_good_sync\.stage)1\$} $last]} {
    lappend failures "chain $chain ends on the synchronizer first stage $last"
  }
  puts "scan_trace: chain $chain on $clock, $count flops, last $last"
}

# Hold every flop of the top to one of its chains, the spare flops aside
set flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  incr flops
  if {![dict exists $on_chain [$inst getName]]} {
    lappend failures "[$inst getName] is on no chain"
  }
}
puts "scan_trace: [dict size $on_chain] of $flops top flops on chains 8 to 10"

# Trace each slice chain from its scan input into the slice and from the slice through its clamp
for {set chain 0} {$chain < 8} {incr chain} {
  set slice u_slice[expr {$chain / 2}]
  set bit [expr {$chain % 2}]
  set reached [reached_pins [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if {[llength $reached] != 1 || [lindex $reached 0 0] ne "block:$slice/scan_in\[$bit\]" || [lindex $reached 0 1] % 2} {
    lappend failures "chain $chain: scan_in reaches $reached, not $slice/scan_in\[$bit\]"
  }
  set reached [reached_pins [[[$block findInst $slice] findITerm "scan_out\[$bit\]"] getNet] 1]
  if {[llength $reached] != 1 || [lindex $reached 0 0] ne "port:scan_out\[$chain\]" || [lindex $reached 0 1] % 2} {
    lappend failures "chain $chain: $slice/scan_out\[$bit\] reaches $reached, not scan_out\[$chain\]"
  }
  puts "scan_trace: chain $chain through $slice"
}

# Report and fail
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "scan_trace: [llength $failures] failures"
  exit 1
}
puts "scan_trace: all 11 chains traced"
