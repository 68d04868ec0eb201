# Libraries of one corner

# Read the cell and memory views of VIEW_CORNER for LEVEL (swc_slice unless given)
# The top also reads the slice's timing view of that corner.
set corner $::env(VIEW_CORNER)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "swc_slice"}]
set platform $::env(PLATFORM_DIR)
if {$level eq "swc_top"} {
  set sram $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
} else {
  set sram $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
}
switch $corner {
  slow {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty ${sram}_slow_1p08V_125C.lib
  }
  fast {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty ${sram}_fast_1p32V_m55C.lib
  }
  typ {
    read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty ${sram}_typ_1p20V_25C.lib
  }
  default { error "read_corner.tcl: unknown corner $corner" }
}
if {$level eq "swc_top"} {
  read_liberty $::env(SLICE_VIEW_DIR)/swc_slice_$corner.lib
}
