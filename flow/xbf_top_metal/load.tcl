# ============================================================================
# load.tcl : spliced layout into a database
# ============================================================================
set results $::env(RESULTS)
set_thread_count 8

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(TOP_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)
write_db $results/3_splice.odb
