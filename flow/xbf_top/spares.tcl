# ============================================================================
# spares.tcl : top spare clusters and revision tie cells
# ============================================================================

# Mean location of the placed cells whose names match a pattern.
proc cells_center {pattern} {
  set sum_x 0
  set sum_y 0
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
      lassign [instance_center $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr found
    }
  }
  if {$found == 0} {
    error "spares: no placed cell matches $pattern"
  }
  list [expr {$sum_x / $found}] [expr {$sum_y / $found}]
}

# Boxes that a cluster must keep clear of: macros with a halo, and the
# placement blockages of the channel mouths.
proc keepout_boxes {halo} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# The free window of the given size nearest a point, searched on square
# rings one row height apart, with its lower edge on a row.
proc free_window {center width height halo} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set step   [[[lindex [$block getRows] 0] getSite] getHeight]
  set base_y [lindex [[lindex [$block getRows] 0] getOrigin] 1]
  set boxes  [keepout_boxes $halo]
  lassign $center center_x center_y
  set start_y [expr {$base_y + round(double($center_y - $height / 2 - $base_y) / $step) * $step}]

  for {set ring 0} {$ring < 400} {incr ring} {
    set best ""
    for {set step_x -$ring} {$step_x <= $ring} {incr step_x} {
      for {set step_y -$ring} {$step_y <= $ring} {incr step_y} {
        if {max(abs($step_x), abs($step_y)) != $ring} {
          continue
        }
        set x [expr {$center_x - $width / 2 + $step_x * $step}]
        set y [expr {$start_y + $step_y * $step}]
        if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
          continue
        }
        set clear 1
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
            set clear 0
            break
          }
        }
        set distance [expr {hypot($step_x, $step_y)}]
        if {$clear && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $x $y]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  error "spares: no free window of [um $width] x [um $height] um near ([um $center_x], [um $center_y])"
}

# A block of rows of eight cells in the free window nearest a point. Each
# row starts with its own tie cell, whose low output ties every input of the
# row but the clock pins of flip-flops, which take the given clock net.
proc place_spare_cluster {name center cells clock tie_master pitch halo record} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set masters {}
  foreach {cell count} $cells {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend masters $cell
    }
  }
  set rows [expr {([llength $masters] + 6) / 7}]
  lassign [free_window $center [expr {8 * $pitch}] [expr {$rows * $row_height}] $halo] origin_x origin_y

  set clock_net [$block findNet $clock]
  if {$clock_net eq "NULL"} {
    error "spares: no clock net $clock"
  }

  set placed 0
  for {set row 0} {$row < $rows} {incr row} {
    set y   [expr {$origin_y + $row * $row_height}]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] "spare_${name}_tie_$row"]
    set low [odb::dbNet_create $block "spare_${name}_tie_${row}_low"]
    [$tie findITerm LO] connect $low
    $tie setLocation $origin_x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    puts $record "$name [$tie getName] $tie_master [um $origin_x] [um $y]"
    incr placed

    foreach cell [lrange $masters [expr {$row * 7}] [expr {$row * 7 + 6}]] {
      set master [$db findMaster $cell]
      set spare  [odb::dbInst_create $block $master "spare_${name}_${placed}_[string map {sky130_fd_sc_hd__ {}} $cell]"]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          [$spare findITerm [$mterm getName]] connect [expr {[$mterm getName] eq "CLK" ? $clock_net : $low}]
        }
      }
      set x [expr {$origin_x + ($placed % 8) * $pitch}]
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      puts $record "$name [$spare getName] $cell [um $x] [um $y]"

      # A kept flip-flop stops the clock tree builder.
      if {[$master findMTerm CLK] eq "NULL"} {
        $spare setDoNotTouch 1
      }
      incr placed
    }
  }
  list $placed $origin_x $origin_y
}

# The revision cells stand in one row in the free window nearest a point,
# and are kept from repair, so that each bit net runs from its tie pin to the
# read logic.
proc place_revision_cells {pattern center pitch halo record} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend cells [list [$inst getName] $inst]
    }
  }
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  lassign [free_window $center [expr {[llength $cells] * $pitch}] $row_height $halo] x y
  set index 0
  foreach inst [lmap cell [lsort -dictionary -index 0 $cells] {lindex $cell 1}] {
    $inst setLocation [expr {$x + $index * $pitch}] $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    puts $record "revision [$inst getName] [[$inst getMaster] getName] [um [expr {$x + $index * $pitch}]] [um $y]"
    incr index
  }
  return $index
}
