# ============================================================================
# detail.tcl : legal placement and the placed timing report
# ============================================================================
set mode_as_written 1
source flow/common/open.tcl

# A tie cell that abuts some cells breaks the kit's npc.2 rule.
set_placement_padding -masters $tie_cells -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# timing of the functional mode at the slow corner
# ----------------------------------------------------------------------------
set_routing_layers -signal $routing_layers -clock $clock_layers
estimate_parasitics -placement
set report $results/$stage.timing.rpt

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

source flow/common/close.tcl
