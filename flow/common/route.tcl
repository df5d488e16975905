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
# A configuration that sets antenna_check_share also repairs the pins above
# that share of their limit, since the router takes nets up to the limit.
# Each round takes its own repair options, the last list for later rounds.
if {![info exists antenna_round_options]} {
  set antenna_round_options {{}}
}
proc antennas_to_repair {} {
  set count [check_antennas]
  if {[info exists ::antenna_check_share]} {
    incr count [antenna_pins_over $::antenna_check_share]
  }
  return $count
}

set antennas [antennas_to_repair]
for {set round 1} {$round <= $antenna_rounds && $antennas > 0} {incr round} {
  puts "antennas: round $round on $antennas nets"
  set options [lindex $antenna_round_options [expr {min($round, [llength $antenna_round_options]) - 1}]]
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin {*}$options
  detailed_route {*}$route_options
  set antennas [antennas_to_repair]
}
puts "antennas: $antennas nets left after detailed routing"

source flow/common/close.tcl
