# Compare core constraints

# Select the mode and the port drivers
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func slices_off scan_shift}} {
  error "swc_top.sdc: mode $sdc_mode is not func, slices_off or scan_shift"
}
# Timing views are written with SDC_DRIVERS set to 0, because the view would otherwise count the
# clock port's driving cell into every arc.
if {[info exists ::SDC_DRIVERS]} {
  set sdc_drivers $::SDC_DRIVERS
} elseif {[info exists ::env(SDC_DRIVERS)]} {
  set sdc_drivers $::env(SDC_DRIVERS)
} else {
  set sdc_drivers 1
}

# Core and control clocks
# ctl_clk is divided from clk outside the block, so the two are related and timed together. Its
# source latency stands for the phase offset of up to 0.25 ns allowed between them at the ports.
if {$sdc_mode eq "scan_shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
  create_clock -name ctl_clk -period 40.0 [get_ports ctl_clk]
} else {
  create_clock -name clk -period 7.5 [get_ports clk]
  create_clock -name ctl_clk -period 15.0 [get_ports ctl_clk]
}
set_clock_latency -source -early -0.25 [get_clocks ctl_clk]
set_clock_latency -source -late 0.25 [get_clocks ctl_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Case analysis: scan_en selects the scan data of every flop and test_mode opens every clock gate,
# bypasses the reset synchronizers and holds isolation off.
if {$sdc_mode eq "scan_shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  # Case analysis: the tester holds both resets released while the chains shift.
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports ctl_rst_n]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  # Case analysis: scan_in is read only while shifting.
  set_case_analysis 0 [get_ports scan_in]
}

# Slices switched off
# Case analysis: isolation holds every slice output clamp, so no path leaves a slice. Each clamp gate's
# enable input, the one that no slice output drives, is held: 0 on an AND clamp, 1 on an OR clamp.
# The pins are found by their drivers, since layout repair swaps a gate's equal inputs and may rebuild
# the enable fanout through another group's inverter.
if {$sdc_mode eq "slices_off"} {
  foreach pin [get_pins -hierarchical {*g_low.g_bit*.u_and/A *g_low.g_bit*.u_and/B *g_high.g_bit*.u_or/A
      *g_high.g_bit*.u_or/B}] {
    set from_slice 0
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {[string match u_slice* [get_full_name $driver]]} {
        set from_slice 1
      }
    }
    if {!$from_slice} {
      set_case_analysis [expr {[string match *u_or/* [get_full_name $pin]] ? 1 : 0}] $pin
    }
  }
}

# Port drivers and loads
if {$sdc_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ctl_clk}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
}
set_load 0.010 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# South: timing generator samples and codes
set_input_delay {*}$outside -max 4.9 [get_ports tg_sample*]
set_input_delay {*}$outside -min 0.0 [get_ports tg_sample*]
set_output_delay {*}$outside -max 4.9 [get_ports tg_code*]
set_output_delay {*}$outside -min 0.0 [get_ports tg_code*]

# North: pattern sequencer vectors and fail bits
set_input_delay {*}$outside -max 3.4 [get_ports {ps_valid ps_set* ps_expect* ps_mask*}]
set_input_delay {*}$outside -min 0.0 [get_ports {ps_valid ps_set* ps_expect* ps_mask*}]
set_output_delay {*}$outside -max 3.0 [get_ports ps_fail*]
set_output_delay {*}$outside -min 0.0 [get_ports ps_fail*]

# West: control port on the control clock
set axi_inputs [get_ports {axi_awaddr* axi_awprot* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready
  axi_araddr* axi_arprot* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp*
  axi_rvalid}]
set_input_delay {*}$control -max 7.5 $axi_inputs
set_input_delay {*}$control -min 0.0 $axi_inputs
set_output_delay {*}$control -max 7.5 $axi_outputs
set_output_delay {*}$control -min 0.0 $axi_outputs

# East: power request
set_output_delay {*}$outside -max 3.0 [get_ports pwr_req]
set_output_delay {*}$outside -min 0.0 [get_ports pwr_req]

# East: scan chains, eight of the slices and two of the top on clk, one on ctl_clk
# Outside shift the tester ignores scan_out, which keeps the north outputs' 3.0 ns so that it stays timed.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
if {$sdc_mode eq "scan_shift"} {
  set_input_delay {*}$outside -max 10.0 $core_scan_in
  set_input_delay {*}$outside -min 0.0 $core_scan_in
  set_output_delay {*}$outside -max 10.0 $core_scan_out
  set_output_delay {*}$outside -min 0.0 $core_scan_out
  set_input_delay {*}$control -max 10.0 [get_ports {scan_in[10]}]
  set_input_delay {*}$control -min 0.0 [get_ports {scan_in[10]}]
  set_output_delay {*}$control -max 10.0 [get_ports {scan_out[10]}]
  set_output_delay {*}$control -min 0.0 [get_ports {scan_out[10]}]
} else {
  set_output_delay {*}$outside -max 3.0 $core_scan_out
  set_output_delay {*}$outside -min 0.0 $core_scan_out
  set_output_delay {*}$control -max 3.0 [get_ports {scan_out[10]}]
  set_output_delay {*}$control -min 0.0 [get_ports {scan_out[10]}]
}

# Asynchronous inputs
# Max delay: pwr_good is asynchronous and passes a two-stage synchronizer. Its input delay of 0
# only starts the path at the port; the bound of one core period keeps its wire to the first
# stage short, and its hold check is void, since no clock launches it.
set_input_delay 0.0 -clock clk [get_ports pwr_good]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports pwr_good]
set_false_path -hold -from [get_ports pwr_good]
# Max delay: both resets assert asynchronously and release through their synchronizers. Each is
# bounded to one period of the clock that releases it, and has no hold check for the same reason.
if {$sdc_mode ne "scan_shift"} {
  set_input_delay 0.0 -clock clk [get_ports rst_n]
  set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_input_delay 0.0 -clock ctl_clk [get_ports ctl_rst_n]
  set_max_delay 15.0 -ignore_clock_latency -from [get_ports ctl_rst_n]
  set_false_path -hold -from [get_ports ctl_rst_n]
}
