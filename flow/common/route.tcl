# ============================================================================
# route.tcl : detailed routing and antenna repair on the routed wires
# ============================================================================
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/$design/route.tcl

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers

set route_options [list \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer    $route_top_layer \
  -output_drc           $results/$stage.drc.rpt \
  -droute_end_iter      64 \
  -verbose              1]

detailed_route {*}$route_options

# antenna rounds on the routed wires
set antennas [check_antennas]
for {set round 1} {$round <= $antenna_rounds && $antennas > 0} {incr round} {
  puts "antennas: round $round on $antennas nets"
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  detailed_route {*}$route_options
  set antennas [check_antennas]
}
puts "antennas: $antennas nets left after detailed routing"

source flow/common/close.tcl
