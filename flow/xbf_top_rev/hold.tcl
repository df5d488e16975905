# ============================================================================
# hold.tcl : hold repair on the repaired, routed revision
# ============================================================================
set ::clock_tree_built 1
source flow/xbf_top/open.tcl
source flow/$design/route.tcl

set block [ord::get_db_block]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers

# A configuration whose sign-off reads slews above the flow's own extraction
# holds the new cells to a lower limit.
if {[info exists post_route_slew_limit]} {
  set_max_transition $post_route_slew_limit [current_design]
}
set_placement_padding -masters $tie_cells -left 1 -right 1

# ----------------------------------------------------------------------------
# extracted parasitics
# ----------------------------------------------------------------------------
proc extract_corners {label} {
  foreach corner $::corners {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::extraction_rules_dir/[dict get $::extraction_rules $corner]
    write_spef $::results/$::stage.$corner.spef
  }
  foreach corner $::corners {
    read_spef -corner $corner $::results/$::stage.$corner.spef
  }
  puts [format "hold: %-8s setup %.3f ns, hold %.3f ns" $label [sta::worst_slack -max] [sta::worst_slack -min]]
}

extract_corners "routed"

# ----------------------------------------------------------------------------
# repair
# ----------------------------------------------------------------------------
# The slew repair of the routed stage adds and resizes cells on extracted
# wires after the last hold repair, so hold is repaired once more here with
# the top's margin.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# clock drivers over the slew limit
# Trimming the axi_clk delay chain leaves its last clkbuf_2 driving the
# tree's root across the die, and the slew repair of the routed stage leaves
# clock nets alone. Such a driver takes the next clock buffer size up, ahead
# of the hold repair, which then sees its new delay.
set clock_sizes {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set slew_limit  [expr {0.5 - $clock_slew_margin}]
for {set round 1} {$round <= 3} {incr round} {
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set size   [lsearch -exact $clock_sizes $master]
    if {$size < 0 || $size == [llength $clock_sizes] - 1} {
      continue
    }
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set pin  [get_pins [$inst getName]/X]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $slew_limit} {
      replace_cell $inst [lindex $clock_sizes [expr {$size + 1}]]
      puts [format "hold: %s %.3f ns at the slow corner, %s -> %s" [$inst getName] $slew $master \
        [lindex $clock_sizes [expr {$size + 1}]]]
      incr resized
    }
  }
  if {$resized == 0} {
    break
  }
}

# A configuration that keeps setup slack in hand on the extracted wires
# repairs the failing paths first, since the hold repair below may take
# setup slack.
if {[info exists routed_setup_margin]} {
  repair_timing -setup -setup_margin $routed_setup_margin {*}$routed_setup_options
}

repair_timing -hold -hold_margin $hold_margin

# Cells that were there before, in their old masters, are locked while the
# new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# incremental route
# ----------------------------------------------------------------------------
set touched [dict create]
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
puts "hold: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [dict size $touched] nets routed again"

global_route -end_incremental

set route_options [list \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer    $route_top_layer \
  -output_drc           $results/$stage.drc.rpt \
  -droute_end_iter      64 \
  -verbose              1]
detailed_route {*}$route_options

set antennas [check_antennas]
for {set round 1} {$round <= $antenna_rounds && $antennas > 0} {incr round} {
  puts "hold: antenna round $round on $antennas nets"
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  detailed_route {*}$route_options
  set antennas [check_antennas]
}
puts "hold: $antennas nets break the antenna rules after routing"

# ----------------------------------------------------------------------------
# result
# ----------------------------------------------------------------------------
extract_corners "repaired"
puts "hold: [sta::max_slew_violation_count] pins over their slew limit"

source flow/common/close.tcl
