# ============================================================================
# settings.tcl : top settings of the speed grade's revision
# ============================================================================
source flow/xbf_top_100_lp/settings.tcl

# ----------------------------------------------------------------------------
# placement repair
# ----------------------------------------------------------------------------
source $::env(PNR_HOOKS)

# The revision's placement meets every path ahead of the setup repair
# (+0.159 ns at ideal clocks), and a repair of all paths then sized and
# buffered some 13,000 cells for its own margin, at placement and again after
# the tree. Each setup repair changes the cells of failing paths alone.
set place_setup_options [failing_paths_repair_options]
set tree_setup_options  [failing_paths_repair_options]
set route_setup_options [failing_paths_repair_options]
