# ============================================================================
# place.tcl : partition global placement, scan chains and spare cells
# ============================================================================
source flow/common/open.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# global placement
# ----------------------------------------------------------------------------
set_routing_layers -signal $routing_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# scan chains
# ----------------------------------------------------------------------------
set lengths [stitch_scan_chains $scan_chains $scan_input $scan_output $scan_tail_exclude $scan_columns]
puts "scan: chains of $lengths flip-flops"
remove_idle_ties $tie_cells

# ----------------------------------------------------------------------------
# spare cells
# ----------------------------------------------------------------------------
# The spares stand in a block beside the registers of the beam output stage,
# clocked like them, for a later change of that stage.
set anchors {}
foreach cell [get_fanin -to [get_ports $spare_anchor] -startpoints_only -only_cells] {
  if {[get_full_name $cell] ne ""} {
    lappend anchors $cell
  }
}
set sum_x 0
set sum_y 0
foreach anchor $anchors {
  lassign [instance_center [$block findInst [get_full_name $anchor]]] x y
  incr sum_x $x
  incr sum_y $y
}
set center_x [expr {$sum_x / [llength $anchors]}]
set center_y [expr {$sum_y / [llength $anchors]}]
set spare_clock [[[$block findInst [get_full_name [lindex $anchors 0]]] findITerm CLK] getNet]

set tie_master   [[ord::get_db] findMaster $spare_tie]
set column_pitch [expr {round(8.0 * $dbu)}]
set row_pitch    [expr {round($row_height * $dbu)}]
set spare_total  [tcl::mathop::+ {*}[dict values $spare_cells]]
set spare_rows   [expr {($spare_total + 7) / 8}]

# a block of eight columns, kept inside the core
set core     [$block getCoreArea]
set origin_x [expr {min(max($center_x - 4 * $column_pitch, [$core xMin] + 3 * $column_pitch), [$core xMax] - 9 * $column_pitch)}]
set origin_y [expr {min(max($center_y - $spare_rows * $row_pitch / 2, [$core yMin]), [$core yMax] - ($spare_rows + 1) * $row_pitch)}]

set index 0
foreach {cell count} $spare_cells {
  set master [[ord::get_db] findMaster $cell]
  for {set copy 0} {$copy < $count} {incr copy} {
    set column [expr {$index % 8}]
    set row    [expr {$index / 8}]

    # one tie cell for each row of spares
    if {$column == 0} {
      set tie [odb::dbInst_create $block $tie_master "spare_tie_$row"]
      set low [odb::dbNet_create $block "spare_tie_${row}_low"]
      [$tie findITerm LO] connect $low
      $tie setLocation [expr {$origin_x - 2 * $column_pitch}] [expr {$origin_y + $row * $row_pitch}]
      $tie setPlacementStatus PLACED
      set_dont_touch [get_cells [$tie getName]]
    }

    set spare [odb::dbInst_create $block $master "spare_${index}_[string map {sky130_fd_sc_hd__ {}} $cell]"]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        [$spare findITerm CLK] connect $spare_clock
      } else {
        [$spare findITerm [$mterm getName]] connect $low
      }
    }
    $spare setLocation [expr {$origin_x + $column * $column_pitch}] [expr {$origin_y + $row * $row_pitch}]
    $spare setPlacementStatus PLACED
    if {[$master findMTerm CLK] eq "NULL"} {
      set_dont_touch [get_cells [$spare getName]]
    }
    incr index
  }
}
global_connect
puts "spares: $index cells from ([expr {$origin_x / $dbu}], [expr {$origin_y / $dbu}])"

source flow/common/close.tcl
