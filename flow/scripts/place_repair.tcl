# Setup repair at placement

# Repair setup on placement parasitics, ahead of the clock tree
# The stock resizer step repairs only slew, load and fanout, which leaves long read-mux wires
# on weak drivers and misses setup by up to a nanosecond before the tree is built.
estimate_parasitics -placement
repair_timing -setup -verbose
report_worst_slack -max
