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
# repairs size cells alone, which adds no cell. Without the removal of
# buffers as well, a later step rebuffered 1,394 nets on paths that met.
# The repair on global routes changes the cells of failing paths alone.
set place_setup_options {-skip_buffering -skip_buffer_removal}
set tree_setup_options  {-skip_buffering -skip_buffer_removal}
set route_setup_options [failing_paths_repair_options]

# ----------------------------------------------------------------------------
# layout constraints
# ----------------------------------------------------------------------------
set sdc_file flow/xbf_top_100_rev/flow.sdc
