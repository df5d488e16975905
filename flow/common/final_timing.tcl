# ============================================================================
# final_timing.tcl : one corner's timing of the routed block
# ============================================================================
set ::clock_tree_built 1
set mode_as_written 1
source flow/common/open.tcl
source flow/$design/route.tcl

# One corner is loaded, as in sign-off, so that no other corner's delays
# reach its figures.
set corner [lindex $corners 0]
read_spef $results/final.$corner.spef

set report $results/final.timing.$corner.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
report_clock_latency -digits 3 >> $report
report_clock_skew -digits 3 >> $report

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
puts [format "timing: %-7s setup %.3f ns, tns %.3f ns, hold %.3f ns" $corner $setup [sta::total_negative_slack -max] $hold]

# ----------------------------------------------------------------------------
# clock arrivals and slew at the registers
# ----------------------------------------------------------------------------
set clock_pins [all_registers -clock_pins]
set arrivals   {}
set worst_slew 0.0
set worst_pin  ""
set slow_pins  0
foreach pin $clock_pins {
  lappend arrivals [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  if {$slew > $clock_pin_slew_limit} {
    incr slow_pins
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  [get_full_name $pin]
  }
}
set arrivals [lsort -real $arrivals]
set mean     [mean_clock_arrival clk]
puts [format "timing: %-7s clock arrival %.3f to %.3f ns, mean %.3f, spread %.3f" $corner \
  [lindex $arrivals 0] [lindex $arrivals end] $mean [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
puts [format "timing: %-7s clock pin slew %.3f ns at %s, %d of %d pins over %.3f" $corner \
  $worst_slew $worst_pin $slow_pins [llength $clock_pins] $clock_pin_slew_limit]

# registers on port paths, against the mean arrival
set port_registers [concat \
  [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set worst_off 0.0
foreach pin [get_pins -quiet -of_objects $port_registers -filter "is_register_clock == 1"] {
  set off [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
  set worst_off [expr {max($worst_off, $off)}]
}
puts [format "timing: %-7s port registers up to %.3f ns from the mean arrival" $corner $worst_off]
