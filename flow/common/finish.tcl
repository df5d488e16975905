# ============================================================================
# finish.tcl : final database, DEF, netlist and parasitics per corner
# ============================================================================
set ::clock_tree_built 1
set mode_as_written 1
source flow/common/open.tcl
source flow/$design/route.tcl

# The router's patches are dropped by extraction, so the database, DEF and
# netlist are written first.
source flow/common/close.tcl

# ----------------------------------------------------------------------------
# parasitics, one set of rules per corner
# ----------------------------------------------------------------------------
foreach {corner rules} $extraction_rules {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules_dir/$rules
  write_spef $results/$stage.$corner.spef
}

