# Top repair modes

# Ask the control port's inputs and outputs for 0.5 ns more hold
# Sign-off times their hold against both ends of the control clock's source latency (+-0.25 ns)
# with no credit for the common clock path, which the repair here would otherwise give.
set control [at_mean_arrival ctl_clk]
set axi_inputs [get_ports {axi_awaddr* axi_awprot* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready
  axi_araddr* axi_arprot* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp*
  axi_rvalid}]
set_input_delay {*}$control -min -0.5 $axi_inputs
set_output_delay {*}$control -min -0.5 $axi_outputs

# Ask the vector inputs for 0.05 ns more hold
# Flat timing over both levels takes the port budgets from the flat clock arrival, which the slices'
# registers move from the top's own, and ps_set[1] missed hold there by 13 ps at the fast corner.
set core [at_mean_arrival clk]
set_input_delay {*}$core -min -0.05 [get_ports {ps_valid ps_set* ps_expect* ps_mask*}]

# Ask the code outputs and the clamped scan outputs for 0.25 ns more setup
# Flat timing takes their budgets from the flat clock arrival, which lies earlier than the top's own
# reference register: tg_code[46] had 0.22 ns less slack flat than in the top alone, and 164 such
# outputs missed the flat margin once the pin strip's clock came two trunk stages later.
set_output_delay {*}$core -max [expr {4.9 + 0.25}] [get_ports tg_code*]
set_output_delay {*}$core -max [expr {3.0 + 0.25}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]

# Hold data slews to 0.6 ns
# Sign-off's slow corner takes the extracted capacitance 1.12 times, which costs most where weak
# gates drive long band wires at slews of 1 ns and more.
set_max_transition 0.6 [current_design]

# Keep time in hand on the paths that revision 2 rewires
# Revision 2 puts spare gates before the registers named as old_d, new_d or move_flop in its
# connection list, and loads the outputs of those named as q with its own gates and wires. Their data
# pins ask for REV2_DATA_MARGIN ns more setup, as a clock uncertainty on their clock pins in place of
# the constraints' 0.225 ns, and the outputs that it reads carry REV2_READ_LOAD pF more, so that the
# repair leaves them the time and the drive that revision 2 takes.
source $::env(TOP_SCRIPTS)/top_rev2_registers.tcl
set rev2_registers [rev2_registers $::env(REV2_CONNECTIONS)]
set rev2_data [dict get $rev2_registers data]
set rev2_read [dict get $rev2_registers read]
set rev2_all [lsort -unique [concat $rev2_data $rev2_read]]
set rev2_flops [rev2_flops top_repair_modes $rev2_all]
foreach register $rev2_all {
  set flop [dict get $rev2_flops $register]
  if {$register in $rev2_data} {
    set_clock_uncertainty -setup [expr {0.225 + $::env(REV2_DATA_MARGIN)}] \
      [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
  }
  if {$register in $rev2_read} {
    set_load $::env(REV2_READ_LOAD) [get_nets -of_objects [get_pins -of_objects $flop -filter "lib_pin_name == Q"]]
  }
}
puts "top_repair_modes: [llength $rev2_data] data pins and [llength $rev2_read] outputs kept for revision 2"

# Time scan_shift as a second mode at both corners
# Case analysis in func holds the scan inputs and every scan data pin, so repair sees the shift
# paths' hold and the scan nets' loads only in this mode.
set ::SIGNOFF_MODE scan_shift
read_sdc -mode scan_shift $::env(TOP_CONSTRAINTS)
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode scan_shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set ::SIGNOFF_MODE func
set_mode func

