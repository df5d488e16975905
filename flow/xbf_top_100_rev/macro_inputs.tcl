# ============================================================================
# macro_inputs.tcl : buffers beside macro inputs over their antenna share
# ============================================================================
set ::clock_tree_built 1
source flow/xbf_top/open.tcl
source flow/$design/route.tcl

set block [ord::get_db_block]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
if {[info exists post_route_slew_limit]} {
  set_max_transition $post_route_slew_limit [current_design]
}
set_placement_padding -masters $tie_cells -left 1 -right 1

# ----------------------------------------------------------------------------
# pins
# ----------------------------------------------------------------------------
# The two checkers read partition inputs apart, sign-off's with the block's
# own partial areas, so a long wire into such a pin can pass the flow and
# break the share at sign-off, or the other way round. Each listed pin is
# driven from a buffer beside it instead, which leaves the pin a short wire
# and the long one on a cell input that both checkers read alike.
set pins {}
set file [open $::env(MACRO_INPUT_PINS)]
while {[gets $file line] >= 0} {
  if {[llength $line] >= 2} {
    lappend pins [lindex $line 0]
  }
}
close $file

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# pins over the routed slew aim
# The hold stage adds its cells after the last slew repair, and a few of
# their nets read up to 0.436 ns on the extracted wires against the aim of
# 0.425 ns. They are repaired here on extracted wires, ahead of the new
# buffers.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules_dir/[dict get $extraction_rules slow]
write_spef $results/$stage.repair.slow.spef
read_spef -corner slow $results/$stage.repair.slow.spef
puts "macro inputs: [sta::max_slew_violation_count] pins over the slew aim before the repair"

global_route -start_incremental
repair_design

# One buffer for each pin, since the pins of one net may lie in different
# partitions.
set count 0
set buffers {}
foreach pin $pins {
  set iterm [$block findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set name antenna_input_$count
  set buffer [insert_buffer -buffer_cell $macro_input_buffer -load_pins [get_pins $pin] \
    -location [list [um $x] [um $y]] -buffer_name $name -net_name $name]
  set_dont_touch $buffer
  set net [$iterm getNet]
  lappend buffers [[[$net getFirstOutput] getInst] getName] [$net getName]
  puts "macro inputs: [lindex $buffers end-1] beside $pin"
  incr count
}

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
puts "macro inputs: $count buffers beside pins, [expr {[llength [$block getInsts]] - [dict size $masters] - $count}] more cells, [dict size $touched] nets routed again"

global_route -end_incremental

set route_options [list \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer    $route_top_layer \
  -output_drc           $results/$stage.drc.rpt \
  -droute_end_iter      64 \
  -verbose              1]
if {[dict size $touched] > 0} {
  detailed_route {*}$route_options
}

set antennas [check_antennas]
for {set round 1} {$round <= $antenna_rounds && $antennas > 0} {incr round} {
  puts "macro inputs: antenna round $round on $antennas nets"
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  detailed_route {*}$route_options
  set antennas [check_antennas]
}
puts "macro inputs: $antennas nets break the antenna rules after routing"

# ----------------------------------------------------------------------------
# slews of the new buffers
# ----------------------------------------------------------------------------
# Each new buffer's pins, on extracted wires at the slow corner, against the
# routed limit. A pin over it ends the stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules_dir/[dict get $extraction_rules slow]
write_spef $results/$stage.slow.spef
read_spef -corner slow $results/$stage.slow.spef
set worst 0.0
foreach {cell net} $buffers {
  foreach pin [concat [get_pins -of_objects [get_cells $cell]] [get_pins -of_objects [get_nets $net]]] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
  }
}
puts [format "macro inputs: worst slew %.3f ns at the new buffers" $worst]
puts "macro inputs: [sta::max_slew_violation_count] pins over the slew aim after the repair"
if {$worst > $post_route_slew_limit} {
  error [format "macro inputs: slew %.3f ns over %.3f ns at a new buffer" $worst $post_route_slew_limit]
}

source flow/common/close.tcl
