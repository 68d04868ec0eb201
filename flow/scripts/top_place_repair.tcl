# Top setup repair at placement

# Hold data slews to 0.6 ns and buffer the long wires again
# Sign-off's slow corner takes the extracted capacitance 1.12 times, which costs most where weak
# gates drive long band wires at slews of 1 ns and more.
estimate_parasitics -placement
set_max_transition 0.6 [current_design]
repair_design

# Repair setup on placement parasitics, ahead of the clock tree
# The stock resizer step repairs only slew, load and fanout, which leaves long read-mux wires
# on weak drivers and misses setup by up to a nanosecond before the tree is built.
repair_timing -setup -verbose
report_worst_slack -max
