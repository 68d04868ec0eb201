# Top core clock trunk

# Take the spare flops off the clock until the tree stands
source [file join [file dirname [info script]] spare_clocks.tcl]
spare_clocks_detach

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

# Place a cell at a legal site, in the orientation of the row there, and hold it there
proc place_held {block inst x y} {
  set orient R0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      set orient [$row getOrient]
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Run the trunk up the middle of the channel between u_slice1 and u_slice2
set west_slice [[$block findInst u_slice1] getBBox]
set east_slice [[$block findInst u_slice2] getBBox]
set trunk_x [expr {([$west_slice xMax] + [$east_slice xMin]) / 2 - [$trunk_master getWidth] / 2}]
set trunk_x [expr {$trunk_x / $site_width * $site_width}]
set row_bottom [expr {[$west_slice yMin] / $row_height * $row_height}]
# The rows that touch a slice edge are cut, so the band's first row starts one row above the slice.
set row_top [expr {([$west_slice yMax] + $row_height) / $row_height * $row_height}]

# Put a buffer at the pin in the south strip, four up the channel and one in the band above it
# About 90 um between buffers keeps the trunk's edges sharp on Metal5 and TopMetal1.
set heights [list [expr {$row_bottom - 2 * $row_height}]]
foreach share {0.2 0.45 0.7 0.95} {
  lappend heights [expr {$row_bottom + round($share * ($row_top - $row_bottom) / $row_height) * $row_height}]
}
lappend heights $row_top

# Place each slice's clock gate in the band, right above the slice's clock pin
foreach slice [$block getInsts] {
  if {![regexp {^u_slice([0-3])$} [$slice getName] -> index]} continue
  set pin [[$slice findITerm clk] getBBox]
  set gate [$block findInst "u_slice_clock_gate$index.u_cell"]
  set x [expr {(([$pin xMin] + [$pin xMax]) / 2 - [[$gate getMaster] getWidth] / 2) / $site_width * $site_width}]
  place_held $block $gate $x $row_top
}

# Split the core clock's loads between the south strip and the band
# The band's tree is balanced with the slices' insertion delay, while the strip's subtree is not, so
# the trunk tap of the strip's subtree is chosen from the arrivals once the tree is built.
set port_net [[$block findBTerm clk] getNet]
set south_loads {}
set band_loads {}
foreach iterm [$port_net getITerms] {
  set box [[$iterm getInst] getBBox]
  if {[$box yMax] <= $row_bottom} {
    lappend south_loads $iterm
  } else {
    lappend band_loads $iterm
  }
}
foreach iterm [concat $south_loads $band_loads] {
  $iterm disconnect
}

# Chain the trunk buffers from the port
set driven $port_net
set index 0
foreach y $heights {
  set buffer [odb::dbInst_create $block $trunk_master "clk_trunk$index"]
  place_held $block $buffer $trunk_x $y
  [$buffer findITerm A] connect $driven
  set driven [odb::dbNet_create $block "clk_trunk${index}_out"]
  [$buffer findITerm X] connect $driven
  incr index
}
foreach iterm $band_loads {
  $iterm connect $driven
}

# Hang the strip on the first trunk buffer; its tap is moved once the tree stands
foreach iterm $south_loads {
  $iterm connect [$block findNet clk_trunk0_out]
}

# Take the SRAMs' clock pins onto a root of their own beside the band's, joined to the trunk after the tree
source [file join [file dirname [info script]] sram_clock.tcl]
sram_clock_detach $block [expr {$trunk_x + [$trunk_master getWidth] + $site_width}] $row_top
set sram_root [$block findInst clk_sram_root]
place_held $block $sram_root [[$sram_root getBBox] xMin] [[$sram_root getBBox] yMin]
global_connect
puts "top_clock_trunk: $index trunk buffers at x [expr {$trunk_x / double($dbu)}] um,\
  [llength $south_loads] loads in the south strip, [llength $band_loads] in the band"
