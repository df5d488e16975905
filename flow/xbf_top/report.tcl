# ============================================================================
# report.tcl : placement utilization and a trial route of the placed top
# ============================================================================
source flow/common/open.tcl

set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# utilization
# ----------------------------------------------------------------------------
# cells other than taps, over the sites of the rows
set cell_area  0.0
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

# ----------------------------------------------------------------------------
# trial route
# ----------------------------------------------------------------------------
global_route -allow_congestion -verbose -congestion_report_file $results/$stage.congestion.rpt
