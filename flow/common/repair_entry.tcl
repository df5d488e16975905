# ============================================================================
# repair_entry.tcl : failing paths as the placement's setup repair meets them
# ============================================================================
# The placement stage's steps ahead of its setup repair (resize.tcl): port
# buffers and the electrical repair on placement parasitics. Every failing
# end's worst path is then written in full, for scripts/repair_paths.py.
source flow/common/open.tcl

set_routing_layers -signal $routing_layers -clock $clock_layers
estimate_parasitics -placement

# ports, slew, capacitance and fan-out
buffer_ports
repair_design
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 \
  -format full -fields {fanout} -digits 3 > $::env(REPAIR_PATHS)
puts "repair entry: paths written to $::env(REPAIR_PATHS)"
