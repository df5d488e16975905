# ============================================================================
# resize.tcl : electrical and setup repair after global placement
# ============================================================================
source flow/common/open.tcl

set_routing_layers -signal $routing_layers -clock $clock_layers
estimate_parasitics -placement

# ports, slew, capacitance and fan-out
buffer_ports
repair_design

# setup on ideal clocks, ahead of the tree
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin $setup_margin {*}$place_setup_options

report_worst_slack -max -digits 3
report_tns -digits 3

source flow/common/close.tcl
