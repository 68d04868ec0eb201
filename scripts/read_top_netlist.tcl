# Final top netlist at the slow corner

# Read the slow views and the top's final netlist, with the slices and memories as their timing views
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(SLICE_LIB)
read_verilog $::env(TOP_NETLIST)
link_design swc_top
