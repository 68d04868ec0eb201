# Spare flop clocks around the tree builder

# Take the spare flops off the clock before the tree is built, and put each on the nearest leaf of
# the built tree afterwards
# With the 36 spare flops of the slice among its sinks, the builder's insertion delay rose from about
# 1.23 to 1.56 ns on the same placement, and the top's flat timing lost that much. On a leaf, a spare
# flop takes the arrival of the registers next to it without moving the tree.
proc spare_flops {block} {
  lmap inst [$block getInsts] {
    expr {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
  }
}

proc spare_clocks_detach {} {
  set block [ord::get_db_block]
  set count 0
  foreach flop [spare_flops $block] {
    [$flop findITerm CLK] disconnect
    incr count
  }
  puts "spare_clocks: $count spare flops taken off the clock ahead of the tree"
}

# Follow a clock net up through buffers and inverters to its port, and give the port with the count of
# inversions; a gated net finds no port
proc spare_clock_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
      return {}
    }
    incr inversions [expr {$kind eq "inv"}]
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# A leaf is a net of the ungated core clock, in its own sense, driven by the tree, whose loads are all
# scan flops, with room for one more below the library's fanout limit of 8
# Clock gates are left out: the builder gives them their clock early, and a spare flop beside them
# took it 0.35 ns ahead of every register.
proc spare_clocks_attach {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads 0
    set flops_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
        if {![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
          set flops_only 0
        }
      }
    }
    if {$driver eq "" || !$flops_only || $loads >= 8 || ![string match clkbuf* [$driver getName]]} continue
    lassign [spare_clock_port $net] port inversions
    if {$port ne "clk" || $inversions % 2} continue
    lassign [$driver getLocation] x y
    lappend leaves [list $net $x $y $loads]
  }
  if {![llength $leaves]} {
    error "spare_clocks.tcl: no clock leaf with room for a spare flop"
  }

  set count 0
  foreach flop [spare_flops $block] {
    lassign [$flop getLocation] x y
    set best -1
    for {set index 0} {$index < [llength $leaves]} {incr index} {
      lassign [lindex $leaves $index] net leaf_x leaf_y loads
      if {$loads >= 8} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "spare_clocks.tcl: no clock leaf left for [$flop getName]"
    }
    lassign [lindex $leaves $best] net leaf_x leaf_y loads
    [$flop findITerm CLK] connect $net
    lset leaves $best 3 [expr {$loads + 1}]
    puts [format "spare_clocks: %s on %s, %.1f um from its buffer" [$flop getName] [$net getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr count
  }
  puts "spare_clocks: $count spare flops put on leaves of the tree"
}
