# ============================================================================
# global.tcl : top global routing, repair on routed estimates, antennas
# ============================================================================
source flow/xbf_top/open.tcl
source flow/xbf_top/arrival.tcl
source flow/$design/route.tcl

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cells -left 1 -right 1

global_route -congestion_report_file $results/$stage.congestion.rpt

# ----------------------------------------------------------------------------
# repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin {*}$route_setup_options
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# antennas
# ----------------------------------------------------------------------------
if {![info exists antenna_repair_options]} {
  set antenna_repair_options {}
}
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin {*}$antenna_repair_options

# The side-area rule on met3 allows an SRAM input, with its gate area of
# 0.06 um2, about 14 um of met3, and sign-off credited no diode on nets that
# reached up to met4 and back (ratios up to 1,137 against 400). Every SRAM
# input is driven from a buffer beside its pin, kept through repair, so that
# the wire into the pin stays short.
proc buffer_macro_inputs {masters buffer_master} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set name [regsub -all {[^A-Za-z0-9_]} $pin_name _]
      lassign [$iterm getAvgXY] found x y
      set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $pin_name] \
        -location [list [um $x] [um $y]] -buffer_name pin_$name -net_name pin_$name]
      set_dont_touch $buffer
      incr count
    }
  }
  return $count
}

# The diodes load their nets after the first repair. A scan input read 16
# ps over its slew limit after extraction, so the nets are repaired again
# with the diodes in place.
estimate_parasitics -global_routing
global_route -start_incremental
puts "antennas: [buffer_macro_inputs [list $bank_master $weight_master] $macro_input_buffer] SRAM inputs with a buffer beside the pin"
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
puts "antennas: [check_antennas] nets left after global routing"

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_arrivals "global route"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

source flow/common/close.tcl
