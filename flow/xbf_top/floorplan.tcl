# ============================================================================
# floorplan.tcl : outline, partition and SRAM placement, scan cells, taps
# ============================================================================
source flow/common/open.tcl
source flow/common/scan.tcl

set block       [ord::get_db_block]
set site_master [[[ord::get_db] findMaster $tap_cell] getSite]
set site_width  [um [$site_master getWidth]]
set row_height  [um [$site_master getHeight]]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# ----------------------------------------------------------------------------
# outline
# ----------------------------------------------------------------------------
set partitions [instances_of $part_master]
set banks      [instances_of $bank_master]
set weights    [instances_of $weight_master]
if {[llength $partitions] != 4 || [llength $banks] != 4 || [llength $weights] != 1} {
  error "expected 4 partitions, 4 banks and 1 weight store, found [llength $partitions], [llength $banks], [llength $weights]"
}

set part_width  [um [[[lindex $partitions 0] getMaster] getWidth]]
set part_height [um [[[lindex $partitions 0] getMaster] getHeight]]

# The partition row sets the core width, and the 3:2 outline the height.
set margin_x    [snap $core_margin $site_width]
set margin_y    [snap $core_margin $row_height]
set core_width  [snap_up [expr {4 * $part_width + 3 * $partition_channel}] $site_width]
set die_width   [expr {$core_width + 2 * $margin_x}]
set core_height [snap_down [expr {$die_width / $aspect_ratio - 2 * $margin_y}] $row_height]
set die_height  [expr {$core_height + 2 * $margin_y}]
set core_lx     $margin_x
set core_ly     $margin_y

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly [expr {$core_lx + $core_width}] [expr {$core_ly + $core_height}]] \
  -site      $site
source $::env(PLATFORM_DIR)/make_tracks.tcl

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# partitions
# ----------------------------------------------------------------------------
# The pitch is rounded down to whole sites once, so that every channel is
# the same and none is wider than its limit.
set part_pitch [snap_down [expr {$part_width + $partition_channel}] $site_width]
set part_x {}
for {set p 0} {$p < 4} {incr p} {
  set x [expr {$core_lx + $p * $part_pitch}]
  lappend part_x $x
  place_fixed [lindex $partitions $p] $x $core_ly R0
}

# ----------------------------------------------------------------------------
# macro row
# ----------------------------------------------------------------------------
set bank_width  [um [[[lindex $banks 0] getMaster] getHeight]]
set bank_height [um [[[lindex $banks 0] getMaster] getWidth]]
set wgt_width   [um [[[lindex $weights 0] getMaster] getWidth]]
set wgt_height  [um [[[lindex $weights 0] getMaster] getHeight]]

# Each SRAM's top edge is kept 0.8 to 1.5 um above a multiple of 6.9 um,
# where the routes into SRAM pins closed. The row moves by whole rows.
proc edge_clear {bottom height} {
  set offset [expr {fmod($bottom + $height, $::sram_edge_step)}]
  return [expr {$offset >= $::sram_edge_low && $offset <= $::sram_edge_high}]
}

proc row_bottom {target height} {
  set base [snap_down [expr {$target - $::core_ly}] $::row_height]
  for {set step 0} {$step < 20} {incr step} {
    foreach sign {-1 1} {
      set y [expr {$::core_ly + $base + $sign * $step * $::row_height}]
      if {[edge_clear $y $height]} {
        return $y
      }
    }
  }
  error "no row near $target gives a clear SRAM top edge"
}

set macro_y  [row_bottom [expr {$core_ly + $part_height + $band_height}] $bank_height]
# The weight store sits flush with the row's north edge, so that the room
# below it widens the band where the slices and the dump unit meet.
set weight_y [expr {$macro_y + [snap_down [expr {$bank_height - $wgt_height}] $row_height]}]
while {![edge_clear $weight_y $wgt_height]} {
  set weight_y [expr {$weight_y - $row_height}]
}

# weight store centred, banks over their partitions as far as it allows
set weight_x [expr {$core_lx + [snap [expr {($core_width - $wgt_width) / 2}] $site_width]}]
set bank_x {}
for {set p 0} {$p < 4} {incr p} {
  lappend bank_x [expr {[lindex $part_x $p] + ($part_width - $bank_width) / 2}]
}

set limit [expr {$weight_x - $macro_gap}]
foreach p {1 0} {
  set x [snap_down [expr {min([lindex $bank_x $p], $limit - $bank_width) - $core_lx}] $site_width]
  lset bank_x $p [expr {$core_lx + $x}]
  set limit [expr {$core_lx + $x - $macro_gap}]
}

set limit [expr {$weight_x + $wgt_width + $macro_gap}]
foreach p {2 3} {
  set x [snap_up [expr {max([lindex $bank_x $p], $limit) - $core_lx}] $site_width]
  lset bank_x $p [expr {$core_lx + $x}]
  set limit [expr {$core_lx + $x + $bank_width + $macro_gap}]
}

if {[lindex $bank_x 0] < $core_lx || [lindex $bank_x 3] + $bank_width > $core_lx + $core_width} {
  error "the macro row does not fit the core"
}

# A turned bank's origin is no longer its lower left corner, so the corner is
# placed from the turned outline.
for {set p 0} {$p < 4} {incr p} {
  set bank [lindex $banks $p]
  $bank setOrient $bank_orient
  $bank setLocation 0 0
  set box [$bank getBBox]
  $bank setLocation [expr {[dbu [lindex $bank_x $p]] - [$box xMin]}] [expr {[dbu $macro_y] - [$box yMin]}]
  $bank setPlacementStatus FIRM
}
place_fixed [lindex $weights 0] $weight_x $weight_y $weight_orient

# ----------------------------------------------------------------------------
# scan cells
# ----------------------------------------------------------------------------
puts "scan: [replace_scan_flops $scan_enable] flip-flops replaced"
puts "scan: [open_clock_gates_in_shift $scan_enable $tie_cells] clock gates opened in shift"

# ----------------------------------------------------------------------------
# rows and taps
# ----------------------------------------------------------------------------
# The partition row holds no top cells. Its rows are removed, so that the
# channels between partitions get no cells, taps or rails.
set strip_top [dbu [expr {$core_ly + $part_height + $row_halo_y}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $strip_top} {
    odb::dbRow_destroy $row
  }
}

tapcell \
  -distance        $tap_distance \
  -tapcell_master  $tap_cell \
  -halo_width_x    $row_halo_x \
  -halo_width_y    $row_halo_y \
  -row_min_width   $tap_distance

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
puts [format "die          %.2f x %.2f um" $die_width $die_height]
puts [format "core         %.2f %.2f %.2f %.2f um" $core_lx $core_ly [expr {$core_lx + $core_width}] [expr {$core_ly + $core_height}]]
puts [format "partition    %.2f x %.2f um" $part_width $part_height]
puts [format "band         %.2f to %.2f um" [expr {$core_ly + $part_height}] $macro_y]
puts [format "north strip  %.2f to %.2f um" [expr {$macro_y + $bank_height}] [expr {$core_ly + $core_height}]]
foreach inst [concat $partitions $banks $weights] {
  set box [$inst getBBox]
  puts [format "%-40s %-5s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

source flow/common/close.tcl
