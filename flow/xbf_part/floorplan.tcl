# ============================================================================
# floorplan.tcl : partition outline, pins, taps, grid and scan cells
# ============================================================================
source flow/common/open.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# outline
# ----------------------------------------------------------------------------
# cell area once every flip-flop has its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin   [scan_twin $master]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# A square core of whole rows, with the die a site-aligned margin larger.
set core_side [expr {sqrt($cell_area * $growth / ($utilization - $tap_share))}]
set core_side [expr {ceil($core_side / $row_height) * $row_height}]
if {[info exists core_rows]} {
  set core_side [expr {$core_rows * $row_height}]
}
set die_side  [expr {ceil(($core_side + 2 * $core_margin) / 0.46) * 0.46}]
puts [format "floorplan: cell area %.0f um2, die %.2f um square" $cell_area $die_side]

initialize_floorplan \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$die_side - $core_margin}] [expr {$die_side - $core_margin}]] \
  -site      $site
source $::env(PLATFORM_DIR)/make_tracks.tcl

# ----------------------------------------------------------------------------
# pins
# ----------------------------------------------------------------------------
# Groups follow the data flow at the top: vectors from the west, weights
# and controls from the north, sums to the bank above, beam to the east.
set pin_names {}
set group_starts {}
foreach group $pin_groups {
  lappend group_starts [llength $pin_names]
  foreach prefix $group {
    set ports [get_ports -quiet "$prefix\[*\]"]
    if {[llength $ports] == 0} {
      set ports [get_ports $prefix]
    }
    set names [lsort -dictionary [lmap port $ports {get_name $port}]]
    lappend pin_names {*}$names
  }
}
if {[llength $pin_names] != [llength [get_ports *]]} {
  error "pin groups hold [llength $pin_names] of [llength [get_ports *]] ports"
}

set row_length [expr {([llength $pin_names] - 1) * $pin_pitch + ([llength $pin_groups] - 1) * $pin_group_gap}]
set track_x    [expr {floor(($die_side - $row_length) / 2 / 0.46) * 0.46 + 0.23}]
for {set index 0} {$index < [llength $pin_names]} {incr index} {
  if {$index > 0 && $index in $group_starts} {
    set track_x [expr {$track_x + $pin_group_gap}]
  }
  place_pin -pin_name [lindex $pin_names $index] -layer $pin_layer -location [list $track_x $die_side] -force_to_die_boundary
  set track_x [expr {$track_x + $pin_pitch}]
}

# ----------------------------------------------------------------------------
# scan cells
# ----------------------------------------------------------------------------
puts "scan: [replace_scan_flops $scan_enable] flip-flops replaced"
puts "scan: [open_clock_gates_in_shift $scan_enable $tie_cells] clock gates opened in shift"

# ----------------------------------------------------------------------------
# taps and power grid
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell
source flow/xbf_part/pdn.tcl

source flow/common/close.tcl
