# Level synthesis

# Read the level and its folders
lassign $argv level out_dir units
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
file mkdir $out_dir

# Read the slow libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$level eq "swc_slice"} {
  read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
} else {
  read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $::env(SLICE_VIEW_DIR)/swc_slice_slow.lib
}

# Read the layers and cell outlines for the wire estimate
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
if {$level eq "swc_slice"} {
  read_lef $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
} else {
  read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
  read_lef $::env(SLICE_VIEW_DIR)/swc_slice.lef
}

# Keep pads, the scan flops and the platform's barred cells out
# Scan flops come in by a swap after the floorplan, so synthesis maps plain flops only.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}

# Read the design flat, the slices as hardened blocks
set sources [lsort [glob rtl/*.v]]
if {$level eq "swc_slice"} {
  read_rtl -top swc_slice {*}$sources
} else {
  read_rtl -top swc_top -blackbox swc_slice {*}$sources
}

# Name the resets and keep every register of the source and its polarity
if {$level eq "swc_slice"} {
  set_reset_inputs rst_n
} else {
  set_reset_inputs {rst_n ctl_rst_n}
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_thread_count $::env(SYNTH_THREADS)

# Keep each module apart for a count by unit only
if {$units eq "units"} {
  set_keep_hierarchy -all
}

# Constrain at the main mode
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Build the netlist, or only count the cells of each unit
if {$units eq "units"} {
  synthesize
  report_cell_usage > $out_dir/$level.units.txt
  exit 0
}
synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/$level.cells.txt
write_netlist $out_dir/$level.v

# Refuse latches, since the design has none outside its clock gates
set usage [read [set handle [open $out_dir/$level.cells.txt]]]
close $handle
if {[regexp {sg13g2_dl[hl][a-z0-9_]*} $usage latch]} {
  error "synthesis built a latch ($latch); see $out_dir/$level.cells.txt"
}
