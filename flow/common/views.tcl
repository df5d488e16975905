# ============================================================================
# views.tcl : abstract and one corner's timing view of a block
# ============================================================================
set mode_as_written 1
source flow/common/open.tcl

set corner [lindex $corners 0]
set_routing_layers -signal $routing_layers -clock $clock_layers
estimate_parasitics -placement

# Every layer that the block uses is closed over its die, so that the top
# routes across it above met4 only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
write_timing_model -corner $corner -library_name ${design}_$corner $results/$design.$corner.lib
