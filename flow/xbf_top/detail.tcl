# ============================================================================
# detail.tcl : legal placement, timing, utilization and trial routing
# ============================================================================
source flow/common/open.tcl

set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers

# Beside some cells a tie cell breaks a poly rule, so it keeps a site free.
set_placement_padding -masters $tie_cells -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement

source flow/common/close.tcl

# ----------------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------------
set report $results/$stage.timing.rpt
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_worst_slack -max -digits 3
report_tns -max -digits 3

# Cells other than taps over the sites of the rows
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getName] ne $tap_cell} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cell_count
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "placement: %d cells, %.0f um2 in %.0f um2 of rows, %.1f%%" \
  $cell_count $cell_area $row_area [expr {100 * $cell_area / $row_area}]]

# congestion of a trial global route
global_route -allow_congestion -verbose -congestion_report_file $results/$stage.congestion.rpt
