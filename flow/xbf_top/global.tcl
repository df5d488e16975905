# ============================================================================
# global.tcl : top global routing, repair on routed estimates, antennas
# ============================================================================
source flow/xbf_top/open.tcl
source flow/xbf_top/arrival.tcl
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
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin

# The diodes load their nets after the first repair. A scan input read 16
# ps over its slew limit after extraction, so the nets are repaired again
# with the diodes in place.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
puts "antennas: [check_antennas] nets left after global routing"

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_arrivals "global route"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

source flow/common/close.tcl
