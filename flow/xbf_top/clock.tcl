# ============================================================================
# clock.tcl : top clock trees, partition and register clock offsets, repair
# ============================================================================
source flow/xbf_top/open.tcl
source flow/xbf_top/arrival.tcl

set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_placement_padding -masters $tie_cells -left 1 -right 1

# ----------------------------------------------------------------------------
# trees
# ----------------------------------------------------------------------------
# The builder balances the partition clock pins against the registers by the
# insertion delay of the partition views, and the SRAM clock pins behind the
# bank gates as registers.
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew -no_gate_clones {*}$clock_tree_options

set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports $test_inputs]
estimate_parasitics -placement
report_arrivals "tree as built"

# ----------------------------------------------------------------------------
# offsets
# ----------------------------------------------------------------------------
# An offset is weighed at both corners, the slow one scaled down by the
# ratio of the tree's latencies, since hold at the fast corner matters most.
proc balance_error {offsets} {
  lassign $offsets slow fast
  set ratio [expr {[mean_arrival clk slow] / [mean_arrival clk fast]}]
  expr {max(abs($slow) / $ratio, abs($fast))}
}

# Buffers go in one at a time while the offset shrinks. Each is legalized
# before it is judged, and the last one that does not help is taken back.
proc balance {offset_command insert_command limit} {
  set offsets [{*}$offset_command]
  set count 0
  while {$count < $limit} {
    begin_trial
    {*}$insert_command
    detailed_placement
    estimate_parasitics -placement
    set trial [{*}$offset_command]
    if {[balance_error $trial] >= [balance_error $offsets]} {
      end_trial -undo
      break
    }
    end_trial -keep
    set offsets $trial
    incr count
  }
  list $count {*}$offsets
}

# ----------------------------------------------------------------------------
# partition branches
# ----------------------------------------------------------------------------
# The builder leaves the partition registers a few tenths early at the slow
# corner.
proc part_offsets {pin} {
  lmap corner {slow fast} {expr {[part_register_arrival $pin $corner] - [mean_arrival clk $corner]}}
}

proc delay_part_clock {pin} {
  set inst_name [get_name [get_cells -of_objects $pin]]
  lassign [pin_location $pin] x y
  insert_buffer -buffer_cell $::part_delay_cell -load_pins [list $pin] -location [list $x [expr {$y + 10.0}]] \
    -buffer_name ${inst_name}_clock_delay -net_name ${inst_name}_clock_delay
}

foreach pin [get_pins $part_clock_pins] {
  lassign [balance [list part_offsets $pin] [list delay_part_clock $pin] 4] count slow fast
  puts [format "partition clock: %s %d buffers, registers %+.3f ns from the top mean at slow, %+.3f at fast" \
    [get_full_name $pin] $count $slow $fast]
}

# ----------------------------------------------------------------------------
# register clock
# ----------------------------------------------------------------------------
# axi_clk has a small tree of its own. A chain at its root brings its
# registers to the mean arrival of the clk registers, so that the ports'
# 0.10 ns allowance is all that lies between the two clocks.
proc axi_offsets {} {
  lmap corner {slow fast} {expr {[mean_arrival axi_clk $corner] - [mean_arrival clk $corner]}}
}

set port_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set axi_chain_location [list [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] [um [expr {[$port_box yMin] - [dbu 60.0]}]]]

proc delay_axi_clock {} {
  set root [get_name [get_nets -of_objects [get_ports axi_clk]]]
  insert_buffer -buffer_cell $::clock_delay_cell -net $root -location $::axi_chain_location \
    -buffer_name axi_clk_delay -net_name axi_clk_delay
}

lassign [balance axi_offsets delay_axi_clock 40] count slow fast
puts [format "register clock: %d buffers, registers %+.3f ns from the clk mean at slow, %+.3f at fast" $count $slow $fast]

report_arrivals "tree with offsets"

# ----------------------------------------------------------------------------
# repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$tree_setup_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_arrivals "after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

source flow/common/close.tcl
