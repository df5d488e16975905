# ============================================================================
# place.tcl : top global placement, scan chains and spares
# ============================================================================
source flow/common/open.tcl
source flow/common/scan.tcl
source flow/xbf_top/scan_domains.tcl
source flow/xbf_top/spares.tcl

set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# channel mouths
# ----------------------------------------------------------------------------
# The placer fills the mouths of the channels between SRAMs, and the routes
# into the channels then overflow there. Soft blockages keep global placement
# out of each mouth, while repair and legalization may still use it.
set core  [$block getCoreArea]
set walls [list [list [$core xMin] [$core xMin] [$core yMin] [$core yMax]]]
foreach inst [concat [instances_of $bank_master] [instances_of $weight_master]] {
  set box [$inst getBBox]
  lappend walls [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
lappend walls [list [$core xMax] [$core xMax] [$core yMin] [$core yMax]]
set walls [lsort -integer -index 0 $walls]

set depth [dbu $mouth_depth]
for {set i 1} {$i < [llength $walls]} {incr i} {
  lassign [lindex $walls $i-1] - left_x left_bottom left_top
  lassign [lindex $walls $i] right_x - right_bottom right_top
  set bottom [expr {max($left_bottom, $right_bottom)}]
  set top    [expr {min($left_top, $right_top)}]
  foreach mouth [list $bottom $top] {
    if {$mouth > [$core yMin] && $mouth < [$core yMax]} {
      set blockage [odb::dbBlockage_create $block $left_x [expr {$mouth - $depth}] $right_x [expr {$mouth + $depth}]]
      $blockage setSoft
    }
  }
}

global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# ----------------------------------------------------------------------------
# scan chains
# ----------------------------------------------------------------------------
lassign [stitch_scan_chains_by_clock $scan_chains $scan_input $scan_output $scan_tail_exclude $scan_columns \
  $scan_main_clock $scan_lockup_latch] lengths changes
puts "scan: chains of $lengths flip-flops, $changes lockup latches"

# ----------------------------------------------------------------------------
# spare and revision cells
# ----------------------------------------------------------------------------
set record [open $::env(RESULTS)/spares.txt w]
puts $record "# cluster, instance, master, location before legalization (um)"
set spares 0
foreach {name pattern clock cells} $spare_clusters {
  lassign [place_spare_cluster $name [cells_center $pattern] $cells $clock $spare_tie [dbu $spare_pitch] \
    [dbu $spare_halo] $record] count origin_x origin_y
  puts "spares: $name $count cells from ([um $origin_x], [um $origin_y])"
  incr spares $count
}
puts "spares: $spares cells"

set revision [place_revision_cells $revision_cells [cells_center $revision_anchor] [dbu $revision_pitch] \
  [dbu $spare_halo] $record]
close $record
if {$revision != 8} {
  error "revision: $revision tie cells found, 8 expected"
}
puts "revision: $revision tie cells"

# new cells join the supply nets
global_connect

source flow/common/close.tcl
