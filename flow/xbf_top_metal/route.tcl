# ============================================================================
# route.tcl : changed nets routed alone, every other wire held
# ============================================================================
set results $::env(RESULTS)
set_thread_count 8
source flow/xbf_top/route.tcl
source flow/xbf_top_metal/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(TOP_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

set block   [ord::get_db_block]
set changed [dict create]
foreach name [split [string trim [read [open $results/changed_nets.txt]]] "\n"] {
  dict set changed $name 1
}

# Nets that keep wires and gain pins, each with the point of its kept met1
# or met2 wire nearest a new pin. The line is split as text, not as a list,
# so that a bus net's name keeps its escaped brackets.
set anchors [dict create]
foreach line [split [string trim [read [open $results/anchors.txt]]] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] > 0} {
    dict set anchors [lindex $words 0] [lrange $words 1 end]
  }
}

# Pins that each net gains
# Pins that each net gains. A version tie's load keeps its wire, so only the
# tie's other pin is new on its net.
set new_pins [dict create]
set moves {}
foreach line [split [string trim [read [open $results/changes.txt]]] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "add"} {
    dict lappend new_pins [lindex $words 1] [lindex $words 2]/[lindex $words 3]
  } elseif {[lindex $words 0] eq "move"} {
    lappend moves [lrange $words 1 end]
  }
}
foreach move $moves {
  lassign $move from_net to_net tie from_pin to_pin
  dict set new_pins $to_net [list $tie/$to_pin]
}

# ----------------------------------------------------------------------------
# held wires
# ----------------------------------------------------------------------------
# The router moves neighbours to make room, whatever their wire type, so
# every routed net that gains no pin becomes a special net whose wires are
# fixed shapes. This session's layout is a scratch copy: only the new
# branches and the wholly new nets leave it.
proc hold_wires {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire  [odb::dbSWire_create $net ROUTED]
  set shape  [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held {}
set held_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $anchors $name]} {
    continue
  }
  if {[dict exists $changed $name] && [$net getWire] eq "NULL"} {
    continue
  }
  set count [hold_wires $net]
  if {$count > 0} {
    $net setSpecial
    lappend held $net
    incr held_shapes $count
  }
}
puts "route: [llength $held] nets held as $held_shapes fixed shapes"

# A net that keeps wires holds them as its own fixed shapes, and its router
# task is a branch from its new pins to a pin laid on its kept wire. Its
# other pins leave the scratch copy, so that no path to them is routed again.
set branch_index 0
set branched {}
dict for {name point} $anchors {
  set net [$block findNet $name]
  hold_wires $net
  lappend branched $net
  lassign $point layer_name x y x0 y0 x1 y1
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half  [expr {[$layer getWidth] / 2}]
  set reach [expr {[ord::microns_to_dbu 1.0]}]
  if {$x0 == $x1} {
    set box [list [expr {$x - $half}] [expr {max(min($y0, $y1), $y - $reach)}] \
                  [expr {$x + $half}] [expr {min(max($y0, $y1), $y + $reach)}]]
  } else {
    set box [list [expr {max(min($x0, $x1), $x - $reach)}] [expr {$y - $half}] \
                  [expr {min(max($x0, $x1), $x + $reach)}] [expr {$y + $half}]]
  }
  lassign $box bx0 by0 bx1 by1
  if {$by1 - $by0 < 2 * $half} {
    set by0 [expr {$y - $half}]
    set by1 [expr {$y + $half}]
  }
  if {$bx1 - $bx0 < 2 * $half} {
    set bx0 [expr {$x - $half}]
    set bx1 [expr {$x + $half}]
  }

  set keep [dict get $new_pins $name]
  foreach iterm [$net getITerms] {
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[lsearch -exact $keep $key] < 0} {
      $iterm disconnect
    }
  }
  set bterm [odb::dbBTerm_create $net branch_[incr branch_index]]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $bx0 $by0 $bx1 $by1
  $bpin setPlacementStatus PLACED
}
puts "route: $branch_index nets take a branch from their kept wires"

# ----------------------------------------------------------------------------
# routing of the changed nets
# ----------------------------------------------------------------------------
# Global routing spans every layer, since it checks the pins of the held
# nets too, and the layers above the change get no capacity.
set_routing_layers -signal $route_bottom_layer-$route_top_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach layer $metal_closed_layers {
  set_global_routing_layer_adjustment $layer 1.0
}
global_route -congestion_report_file $results/2_route.congestion.rpt

# Antennas on the new wires are cured by bridges on the other layer, never
# by a diode, which is a base-layer cell.
detailed_route \
  -bottom_routing_layer $metal_bottom_layer \
  -top_routing_layer    $metal_top_layer \
  -output_drc           $results/2_route.drc.rpt \
  -droute_end_iter      64 \
  -bridge_antennas \
  -verbose              1

# Only the changed nets' routes are kept, so the held nets are written
# without wires.
foreach net $held {
  $net destroySWires
  $net clearSpecial
}
foreach net $branched {
  $net destroySWires
}
write_def $results/2_route.def
