# Flat design of the top with the four slices' netlists and parasitics, in one mode and corner

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
foreach file [list $::env(CHECK_TOP_NETLIST) $::env(CHECK_SLICE_NETLIST) $::env(CHECK_TOP_SPEF) \
    $::env(CHECK_SLICE_SPEF)] {
  if {![file exists $file]} {
    error "flat_timing: $file does not exist"
  }
}

# Read the cells and memories of the corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
if {$corner eq "slow"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
} elseif {$corner eq "fast"} {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
  read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
} elseif {$corner eq "typ"} {
  read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
} else {
  error "flat_timing: corner $corner is not slow, typ or fast"
}

# Link the top over the slices' own netlist
read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier swc_top

# Read the top's parasitics, then each slice's under its instance
read_spef $::env(CHECK_TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  if {[llength [get_cells $slice/*]] == 0} {
    error "flat_timing: no cell under $slice"
  }
  read_spef -path $slice $::env(CHECK_SLICE_SPEF)
}
puts "FLAT_SPEF corner=$corner top=$::env(CHECK_TOP_SPEF) slice=$::env(CHECK_SLICE_SPEF)"

# Constrain the mode; a routed design times with its clock trees
# With the trees built, the port budgets count from the mean clock arrival at the registers of the
# whole flat design, the slices' included.
set ::SIGNOFF_MODE $mode
if {$::env(CHECK_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc constraints/swc_top.sdc
if {$::env(CHECK_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
