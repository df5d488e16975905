# ============================================================================
# resize.tcl : electrical and setup repair of the placed top
# ============================================================================
source flow/common/open.tcl

set_routing_layers -signal $routing_layers -clock $clock_layers
estimate_parasitics -placement

repair_design
repair_timing -setup

source flow/common/close.tcl
