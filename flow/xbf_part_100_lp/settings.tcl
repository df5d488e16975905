# ============================================================================
# settings.tcl : partition settings of the power-recovered speed grade
# ============================================================================
source flow/xbf_part_100/settings.tcl

# ----------------------------------------------------------------------------
# power recovery
# ----------------------------------------------------------------------------
# The tree aims at 0.19 ns at the register pins where the builder's own aim
# gave 0.16 ns, for about an eighth fewer buffers (run 029). Sign-off holds
# clock pins to 150 ps at the typical corner, and an aim of 0.30 ns read
# 204 ps there.
set clock_tree_options {-max_slew 0.19}

# Setup repair gives the slack beyond its aim to area and power. The gates
# of the load enables take 0.2% of the core, and the partition must stay
# within 50% of its outline.
set opt_config {-spend_slack 1}
