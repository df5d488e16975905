# ============================================================================
# repair.tcl : register clock trim and slew repair on routed wires
# ============================================================================
set ::clock_tree_built 1
source flow/xbf_top/open.tcl
source flow/xbf_top/arrival.tcl
source flow/$design/route.tcl

set block [ord::get_db_block]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers

# A configuration whose sign-off reads slews above the flow's own extraction
# repairs here against a lower limit.
if {[info exists post_route_slew_limit]} {
  set_max_transition $post_route_slew_limit [current_design]
}
set_placement_padding -masters $tie_cells -left 1 -right 1

# ----------------------------------------------------------------------------
# extracted offsets
# ----------------------------------------------------------------------------
# The chain at the root of axi_clk is set in the tree stage on placement
# estimates, and the routed wires then left the axi_clk registers up to 0.25
# ns behind the clk mean at the slow corner. Each corner's offset is read
# here on its own extracted parasitics, and the chain is trimmed by whole
# buffers.
proc extracted_offsets {label} {
  set offsets {}
  foreach corner $::corners {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::extraction_rules_dir/[dict get $::extraction_rules $corner]
    write_spef $::results/$::stage.$corner.spef
  }
  foreach corner $::corners {
    read_spef -corner $corner $::results/$::stage.$corner.spef
    dict set offsets $corner [expr {[mean_arrival axi_clk $corner] - [mean_arrival clk $corner]}]
  }
  puts [format "register clock: %-7s registers %+.3f ns from the clk mean at slow, %+.3f at fast" \
    $label [dict get $offsets slow] [dict get $offsets fast]]
  return [list [dict get $offsets slow] [dict get $offsets fast]]
}

proc chain_buffers {} {
  set chain {}
  set net [[$::block findBTerm axi_clk] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[string match axi_clk_delay* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm X] getNet]
  }
}

proc buffer_delay {inst corner} {
  set from [get_property [get_pins [$inst getName]/A] [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
  set to   [get_property [get_pins [$inst getName]/X] [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
  expr {$to - $from}
}

set offsets [extracted_offsets "routed"]
set chain   [chain_buffers]
if {[llength $chain] == 0} {
  error "no delay chain at the root of axi_clk"
}

# ----------------------------------------------------------------------------
# trim
# ----------------------------------------------------------------------------
# The number of buffers to take out is the one that gives the smallest of
# the larger offset of the two corners, from each buffer's own delay. A
# negative offset would need buffers added, which the tree stage does.
proc worse_offset {slow fast} {
  expr {max(abs($slow), abs($fast))}
}

set slow_step [expr {[buffer_delay [lindex $chain 0] slow]}]
set fast_step [expr {[buffer_delay [lindex $chain 0] fast]}]
lassign $offsets slow fast
set remove 0
set best [worse_offset $slow $fast]
for {set count 1} {$count < [llength $chain]} {incr count} {
  set trial [worse_offset [expr {$slow - $count * $slow_step}] [expr {$fast - $count * $fast_step}]]
  if {$trial < $best} {
    set best   $trial
    set remove $count
  }
}
puts [format "register clock: chain of %d buffers, %.3f ns each at slow and %.3f at fast, %d to take out" \
  [llength $chain] $slow_step $fast_step $remove]

# ----------------------------------------------------------------------------
# edits
# ----------------------------------------------------------------------------
# Nets that cross an SRAM are routed round it, and their extracted slews came
# out up to 0.12 ns over the limit where the global-route estimate had them
# half under it. They are repaired here on the extracted parasitics. Every
# cell that was there before is locked while the new ones are legalized.
proc repair_round {round chain remove} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental

  # A buffer is taken out by moving its loads to its input net.
  set root [[$block findBTerm axi_clk] getNet]
  foreach inst [lrange $chain 0 [expr {$remove - 1}]] {
    set output [[$inst findITerm X] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $root
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  foreach {pin x y} $::detours {
    insert_buffer -buffer_cell $::detour_buffer_cell -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name detour -net_name detour
  }
  repair_design -slew_margin $::post_route_slew_margin -cap_margin $::route_cap_margin

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The wires of every net on a new or resized cell, and of the clock root,
  # are routed again.
  set touched [dict create]
  if {$remove > 0} {
    dict set touched [$root getName] $root
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "slew: round $round, [expr {[llength [$block getInsts]] - [dict size $masters] + $remove}] cells added, [dict size $touched] nets routed again"

  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $::route_bottom_layer \
    -top_routing_layer    $::route_top_layer \
    -output_drc           $::results/$::stage.drc.rpt \
    -droute_end_iter      64 \
    -verbose              1
}

# ----------------------------------------------------------------------------
# detours round the SRAMs
# ----------------------------------------------------------------------------
# Load pins over their slew limit whose driver lies across a macro, with the
# place of the buffer that splits the detour, in microns.
proc macro_detours {} {
  set block  [ord::get_db_block]
  set margin [dbu $::detour_halo]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }

  set report $::results/$::stage.slew.rpt
  report_check_types -max_slew -violators -digits 3 > $report
  set detours {}
  set seen [dict create]
  foreach line [split [read [set file [open $report]]] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] || [dict exists $seen $pin]} {
      continue
    }
    dict set seen $pin 1
    set load [$block findITerm $pin]
    if {$load eq "NULL" || ![$load isInputSignal]} {
      continue
    }
    set driver [net_driver [$load getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [instance_center [$driver getInst]] driver_x driver_y
    lassign [instance_center [$load getInst]] load_x load_y
    foreach box $macros {
      set across [expr {min($driver_x, $load_x) < [$box xMin] && max($driver_x, $load_x) > [$box xMax]}]
      set beside [expr {max($driver_y, $load_y) > [$box yMin] && min($driver_y, $load_y) < [$box yMax]}]
      if {!($across && $beside)} {
        continue
      }
      set low  [expr {[$box yMin] - $margin}]
      set high [expr {[$box yMax] + $margin}]
      set y    [expr {abs($driver_y - $low) + abs($load_y - $low) <= abs($driver_y - $high) + abs($load_y - $high) ? $low : $high}]
      lappend detours $pin [um [expr {($driver_x + $load_x) / 2}]] [um $y]
      break
    }
  }
  close $file
  return $detours
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc instance_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each round's new routes can detour round another crowded spot, so the
# rounds go on while pins stay over their limit.
set violations [sta::max_slew_violation_count]
puts "slew: $violations pins over their limit before the repair"
for {set round 1} {$round <= $post_route_rounds && ($round == 1 || $violations > 0)} {incr round} {
  set detours [macro_detours]
  puts "slew: round $round, [expr {[llength $detours] / 3}] buffers beside macros"
  repair_round $round $chain [expr {$round == 1 ? $remove : 0}]
  extracted_offsets "round $round"
  set violations [sta::max_slew_violation_count]
  puts "slew: $violations pins over their limit after round $round"
}

source flow/common/close.tcl
