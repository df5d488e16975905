# ============================================================================
# output_timing.tcl : slow-corner path of the output stage alone
# ============================================================================
read_liberty $::env(LIB_SLOW)
read_verilog $::env(ECO_NETLIST)
link_design xbf_beam_output
read_sdc $::env(ECO_SDC)

# from the stage's data inputs into its registers
set sources [get_ports {in_* sum_* shift*}]
set endpoints [all_registers -data_pins]
report_checks -path_delay max -from $sources -to $endpoints -format full -digits 3

set worst [lindex [find_timing_paths -path_delay max -from $sources -to $endpoints] 0]
set arrival [sta::time_sta_ui [$worst data_arrival_time]]
puts [format "stage: path %.3f ns, slack %.3f ns, from %s to %s" $arrival [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
