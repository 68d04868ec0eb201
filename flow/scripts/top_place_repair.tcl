# Top setup repair at placement

# Hold data slews to 0.6 ns and buffer the long wires again
# Sign-off's slow corner takes the extracted capacitance 1.12 times, which costs most where weak
# gates drive long band wires at slews of 1 ns and more.
estimate_parasitics -placement
set_max_transition 0.6 [current_design]
repair_design

# Give the histogram memories' clock pins their planned lead over the registers, and leave their inputs'
# hold to the repair behind the tree
# Their own tree is tapped after the registers' tree, so that they arrive SRAM_CLOCK_OFFSET ahead at the
# fast corner and about 2.6 times that at the slow one. With ideal clocks their inputs would show the
# hold that the lead covers as missing, and the repair would put delay cells on them. The tree stage
# reads the constraints anew, without the latency and the exception.
set memories [get_cells -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"]
set_clock_latency [expr {-$::env(SRAM_CLOCK_OFFSET)}] [get_pins -of_objects $memories -filter "lib_pin_name =~ *CLK"]
set_false_path -hold -to [get_pins -of_objects $memories -filter "direction == input && lib_pin_name !~ *CLK"]

# Repair setup on placement parasitics, ahead of the clock tree
# The stock resizer step repairs only slew, load and fanout, which leaves long read-mux wires
# on weak drivers and misses setup by up to a nanosecond before the tree is built.
repair_timing -setup -verbose
report_worst_slack -max
