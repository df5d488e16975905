# ============================================================================
# settings.tcl : top settings of the speed grade's revision
# ============================================================================
source flow/xbf_top_100_lp/settings.tcl

# ----------------------------------------------------------------------------
# placement repair
# ----------------------------------------------------------------------------
source $::env(PNR_HOOKS)

# Ahead of the revision's setup repair the placement's failing paths miss
# by under 0.5 ns, and a repair of all paths then buffered some 8,000 nets
# for its own margin, at placement and again after the tree. Those two
# repairs size cells alone, which adds no cell, and the repair on global
# routes changes the cells of failing paths alone.
set place_setup_options {-skip_buffering}
set tree_setup_options  {-skip_buffering}
set route_setup_options [failing_paths_repair_options]
