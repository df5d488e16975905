# ============================================================================
# antenna_ratios.tcl : antenna ratios of every net of a routed DEF
# ============================================================================
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(RATIO_LEFS) {
  read_lef $lef
}
read_def $::env(RATIO_DEF)
check_antennas -verbose -report_file $::env(RATIO_REPORT)
