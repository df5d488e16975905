# ============================================================================
# clock.tcl : clock tree, port budgets on the tree, setup and hold repair
# ============================================================================
source flow/common/open.tcl

set_routing_layers -signal $routing_layers -clock $clock_layers
set_placement_padding -masters $tie_cells -left 1 -right 1

# Sign-off holds the registers on port paths near the mean arrival, so the
# tree may not trade skew for slack beyond that.
clock_tree_synthesis -max_skew $clock_max_skew -no_gate_clones {*}$clock_tree_options

# The port budgets count from the mean arrival at the registers, which only
# the built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
if {![info exists mode_as_written]} {
  unset_case_analysis [get_ports $test_inputs]
}
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3

source flow/common/close.tcl
