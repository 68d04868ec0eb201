# Scan chain trace

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set failures {}

# Name the cells that pass a signal on, and those that invert it
proc passes {inst} {
  string match -nocase {sg13g2_buf_*} [[$inst getMaster] getName]
}
proc delays {inst} {
  string match -nocase {sg13g2_dlygate*} [[$inst getMaster] getName]
}
proc inverts {inst} {
  string match -nocase {sg13g2_inv_*} [[$inst getMaster] getName]
}

# Collect the input pins and output ports that a net reaches through buffers, delay cells and inverters
# Each comes with its inversion count modulo 2, which must be 0 at a scan data or scan enable pin.
proc reached {net} {
  set pins {}
  set ports {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net parity
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [list $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[passes $inst] || [delays $inst]} {
        set output [$inst findITerm X]
      } elseif {[inverts $inst]} {
        set output [$inst findITerm Y]
      } else {
        lappend pins [list $iterm $parity]
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend nets [list [$output getNet] [expr {[inverts $inst] ? !$parity : $parity}]]
      }
    }
  }
  list $pins $ports
}

# Count the scan flops, the spare flops aside, which stay off the chains with their scan pins tied
set scan_flops {}
set spares 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} {
    incr spares
  } else {
    dict set scan_flops [$inst getName] 0
  }
}
set total [dict size $scan_flops]
puts "scan: $total scan flops and $spares spare flops"

# Trace each chain from scan_in through the scan data pins to scan_out
set lengths {}
for {set index 0} {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set expected_out "scan_out\[$index\]"
  set net [$scan_in getNet]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    lassign [reached $net] pins ports
    set scan_data [lmap item $pins {expr {[[[lindex $item 0] getMTerm] getName] eq "SCD" ? $item : [continue]}}]
    set others [lmap item $pins {expr {[[[lindex $item 0] getMTerm] getName] eq "SCD" ? [continue] : $item}}]
    set ports [lmap item $ports {expr {[string match scan_out* [[lindex $item 0] getName]] ? $item : [continue]}}]
    if {[llength $scan_data] + [llength $ports] != 1} {
      lappend failures "chain $index: net [$net getName] after $length flops reaches [llength $scan_data] scan data pins and [llength $ports] scan outputs"
      break
    }
    if {$length == 0 && [llength $others]} {
      lappend failures "chain $index: scan_in\[$index\] also feeds [llength $others] other pins"
    }
    lassign [lindex [concat $scan_data $ports] 0] next parity
    if {$parity} {
      lappend failures "chain $index: inverted between flop $length and the next"
    }
    if {[llength $ports]} {
      set port [$next getName]
      if {$port ne $expected_out} {
        lappend failures "chain $index: ends at $port, not $expected_out"
      }
      set ended 1
      break
    }
    set flop [$next getInst]
    set name [$flop getName]
    if {[dict get $scan_flops $name]} {
      lappend failures "chain $index: $name is reached a second time"
      break
    }
    dict set scan_flops $name [expr {$index + 1}]
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  if {$ended} {
    puts "scan: chain $index runs from scan_in\[$index\] through $length flops to $expected_out"
  } elseif {$net eq "NULL"} {
    lappend failures "chain $index: stops after $length flops at an open output"
  }
  lappend lengths $length
}
if {![llength $lengths]} {
  lappend failures "no scan_in ports"
}

# Hold every scan flop to one chain, and the chains to equal halves within 5 percent of the flops
dict for {name chain} $scan_flops {
  if {!$chain} {
    lappend failures "$name is on no chain"
  }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.05 * $total} {
  lappend failures "chain lengths $lengths differ by more than 5 percent of $total flops"
}

# Hold scan_en to a buffer tree that reaches every scan enable pin unchanged, with at most 8 loads a net
set tree_nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set enables 0
while {[llength $tree_nets]} {
  set tree_nets [lassign $tree_nets item]
  lassign $item net parity
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 8} {
    lappend failures "scan_en net [$net getName] drives [llength $loads] pins"
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[passes $inst]} {
      lappend tree_nets [list [[$inst findITerm X] getNet] $parity]
    } elseif {[inverts $inst]} {
      lappend tree_nets [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
    } elseif {[[$iterm getMTerm] getName] eq "SCE" && [$inst findITerm SCD] ne "NULL" && !$parity} {
      incr enables
    } else {
      lappend failures "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] with inversion $parity"
    }
  }
}
puts "scan: scan_en reaches $enables of $total scan enable pins"
if {$enables != $total} {
  lappend failures "scan_en reaches $enables of $total scan enable pins"
}

# Hold every clock gate's test enable to test_mode
lassign [reached [[$block findBTerm test_mode] getNet]] pins ports
set test_pins [lmap item $pins {expr {[lindex $item 1] ? [continue] : [lindex $item 0]}}]
set gated 0
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]]} continue
  incr gated
  if {[lsearch -exact $test_pins [$inst findITerm SCE]] < 0} {
    lappend failures "clock gate [$inst getName] has its test enable off test_mode"
  }
}
puts "scan: $gated clock gates checked"

# Report and fail
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "scan: failed [llength $failures] checks"
  exit 1
}
puts "scan: chains [join $lengths { and }] flops, every scan flop on one chain"
