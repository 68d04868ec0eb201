# Hand-off netlist of a routed level

# Run as: openroad -no_init -no_splash -exit scripts/write_handoff_netlist.tcl, with LEVEL, LEVEL_DEF,
# LEVEL_NETLIST (output), SLICE_LEF, PLATFORM_DIR and SRAM_DIR. The flow's own final netlist leaves out
# the antenna diodes, which the extracted parasitics name as loads, so the netlist is written again from
# the final DEF with only the cells that have no signal pin left out.

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

# Read the views and the final DEF
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
if {$level eq "swc_top"} {
  read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
  read_lef $::env(SLICE_LEF)
}
read_def $::env(LEVEL_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "handoff netlist: $::env(LEVEL_DEF) holds [$block getName], not $level"
}

# Leave out fill and other cells without a signal pin
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
  }]
  if {[llength $signals] == 0} {
    lappend physical [$master getName]
  }
}
puts "handoff netlist: leaving out [join $physical {, }]"
write_verilog -remove_cells $physical $::env(LEVEL_NETLIST)
puts "handoff netlist: wrote $::env(LEVEL_NETLIST)"
