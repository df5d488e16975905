# ============================================================================
# block_views.tcl : abstract and one corner's timing view of a block
# ============================================================================
set design  $::env(DESIGN)
set results $::env(RESULTS)
set corner  $::env(CORNER)
set_thread_count 8

source flow/$design/setup.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $macro_lefs {
  read_lef $lef
}

# Only this corner's library is loaded, so that no other corner's delays
# reach its view.
define_corners $corner
read_liberty -corner $corner $::env(LIB_[string toupper $corner])
foreach lib $macro_libs {
  read_liberty -corner $corner $lib
}

read_db $::env(STAGE_INPUT)

# The constraints come without their driving cells, which would count into
# every arc of the view, and the parasitics are read again after them
# because a load set later is not timed until then.
set ::clock_tree_built 1
read_spef $results/final.$corner.spef
read_sdc $::env(VIEW_SDC)
read_spef $results/final.$corner.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
write_timing_model -corner $corner -library_name ${design}_$corner $results/$design.$corner.lib

report_clock_latency -digits 3
