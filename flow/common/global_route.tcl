# ============================================================================
# global_route.tcl : global routing, repair on routed estimates, antennas
# ============================================================================
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/$design/route.tcl

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cells -left 1 -right 1

global_route -congestion_report_file $results/$stage.congestion.rpt

# ----------------------------------------------------------------------------
# repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin {*}$route_setup_options
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement -verbose
puts "antennas: [check_antennas] nets left after global routing"

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
report_design_area

source flow/common/close.tcl
