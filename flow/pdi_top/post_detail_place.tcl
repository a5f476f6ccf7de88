# Setup repair on the placed wires
# The stock place stage repairs only slew, capacitance and fanout. The long
# nets of the L (the test controls across both legs, the L2 responses from
# the short leg's end) need sizing and buffering once the wires are known.
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
source $::env(TOP_FLOW)/align_repeaters.tcl
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
