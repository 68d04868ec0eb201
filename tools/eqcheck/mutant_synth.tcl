# Flat synthesis for a mutant proof

# Read the arguments and the slow libraries, macros last
lassign $argv out_dir file_list
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sighold sg13g2_sdf*}

# Read the sources flat, slices included
set handle [open $file_list]
set sources [split [string trim [read $handle]] "\n"]
close $handle
read_rtl -top swc_top {*}$sources

# Keep every register and its polarity, so that each pairs with one of the reference
set_reset_inputs {rst_n ctl_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_thread_count 4

# Build for area, with the stages as hints for the proof
synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/swc_top.v
