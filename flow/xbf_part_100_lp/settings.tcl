# ============================================================================
# settings.tcl : partition settings of the power-recovered speed grade
# ============================================================================
source flow/xbf_part_100/settings.tcl

# ----------------------------------------------------------------------------
# power recovery
# ----------------------------------------------------------------------------
source $::env(PNR_HOOKS)

# The tree aims at 0.19 ns at the register pins where the builder's own aim
# gave 0.16 ns, for about an eighth fewer buffers (run 029). Sign-off holds
# clock pins to 150 ps at the typical corner, and an aim of 0.30 ns read
# 204 ps there.
set clock_tree_options [clock_tree_slew_options 0.19]

# The repair on global routes changes the cells of failing paths alone. Run
# for run, it sized some 750 cells of paths that met, and with the gates of
# the load enables the routed partition then filled 50.02% of its outline
# against 50% (run 030).
set route_setup_options [failing_paths_repair_options]
