# Floorplan and scan targets

set level $::env(LEVEL)
read_db $::env(LEVEL_RESULTS)/3_4_place_resized.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Targets of each level: utilization, the pins of each edge, and the highest signal layer
# Utilization may stand up to 3 points off its target.
set tolerance 3.0
if {$level eq "swc_slice"} {
  set utilization_target 54.0
  set edges {
    south {tg_sample* tg_code*}
    north {clk vec_* fail* reg_*}
    side {rst_n scan_en test_mode scan_in* scan_out* bist_*}
  }
  set top_layer Metal5
} else {
  set utilization_target 52.0
  set edges {
    south {clk tg_sample* tg_code*}
    north {ps_*}
    west {ctl_clk ctl_rst_n rst_n axi_*}
    east {pwr_req pwr_good scan_en test_mode scan_in* scan_out*}
  }
  set top_layer TopMetal1
}

# Measure utilization: cells over the core left by macros and their halos
# The spare cells are counted apart, and the target is judged without them.
puts "check: utilization of $level"
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set spare_area 0.0
set spares 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lassign {0 0 0 0} left bottom right top
    if {$halo ne "NULL"} {
      lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
    }
    set width [expr {min([$box xMax] + $right, [$core xMax]) - max([$box xMin] - $left, [$core xMin])}]
    set height [expr {min([$box yMax] + $top, [$core yMax]) - max([$box yMin] - $bottom, [$core yMin])}]
    set free [expr {$free - double($width) * $height}]
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    incr spares
  } elseif {![regexp {fill|decap} [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $cell_area / $free}]
puts [format "check: utilization %.1f%% without spares (cells %.0f um2 over %.0f um2), target %.0f%%" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] $utilization_target]
puts [format "check: utilization %.1f%% with %d spare cells of %.0f um2" \
  [expr {100.0 * ($cell_area + $spare_area) / $free}] $spares [expr {$spare_area / $dbu / $dbu}]]
# A miss listed in signoff/pending under the level's utilization key stays open there and stops nothing
set pending_key [string map {swc_ ""} $level]_utilization
set listed 0
if {[file exists signoff/pending]} {
  set stream [open signoff/pending]
  foreach line [split [read $stream] "\n"] {
    if {[lindex [split $line] 0] eq $pending_key} {
      set listed 1
    }
  }
  close $stream
}
if {abs($utilization - $utilization_target) > $tolerance} {
  set miss [format "utilization %.1f%% is more than %.0f points from %.0f%%" $utilization $tolerance $utilization_target]
  if {$listed} {
    puts "check: OPEN $miss, listed in signoff/pending as $pending_key"
  } else {
    lappend failures $miss
  }
}

# Hold every macro to orientation R0, and every memory to a halo that a placement blockage covers
puts "check: macro orientation and keep-outs"
foreach inst $macros {
  if {[$inst getOrient] ne "R0"} {
    lappend failures "[$inst getName] stands in [$inst getOrient], not R0"
  }
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend failures "[$inst getName] has no halo"
    continue
  }
  set box [$inst getBBox]
  set left [expr {max([$box xMin] - [$halo xMin], [$core xMin])}]
  set bottom [expr {max([$box yMin] - [$halo yMin], [$core yMin])}]
  set right [expr {min([$box xMax] + [$halo xMax], [$core xMax])}]
  set top [expr {min([$box yMax] + [$halo yMax], [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $left && [$area yMin] <= $bottom && [$area xMax] >= $right && [$area yMax] >= $top} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend failures "[$inst getName] has no placement blockage over its halo"
  }
}

# Hold each port to its edge
puts "check: pin sides"
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    continue
  }
  set box [$bterm getBBox]
  set found [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" :
    [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  if {$side eq "side" ? $found ni {west east} : $found ne $side} {
    lappend failures "pin $name is on the $found edge, not $side"
  }
}

# Hold signal routing and pins to the level's top layer
puts "check: routing layers"
set highest [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $highest} {
  lappend failures "the highest signal layer is level [$block getMaxRoutingLayer], not $top_layer"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest && [$bterm getSigType] ni {POWER GROUND}} {
        lappend failures "pin [$bterm getName] lies above $top_layer"
      }
    }
  }
}

# Hold every flop to a scan flop with its scan enable connected
puts "check: scan flops"
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $name]} {
    lappend failures "[$inst getName] is a plain flop ($name)"
  } elseif {[string match sg13g2_sdf* $name]} {
    incr scan_flops
    if {[[$inst findITerm SCE] getNet] eq "NULL"} {
      lappend failures "[$inst getName] has no scan enable"
    }
  }
}
puts "check: $scan_flops scan flops"

# Report and fail
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check: $level failed [llength $failures] targets"
  exit 1
}
puts "check: $level meets its floorplan and scan targets"
