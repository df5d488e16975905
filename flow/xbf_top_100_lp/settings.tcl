# ============================================================================
# settings.tcl : top settings of the power-recovered speed grade
# ============================================================================
source flow/xbf_top_100/settings.tcl

# ----------------------------------------------------------------------------
# power recovery
# ----------------------------------------------------------------------------
# The register tree aims at 0.22 ns where the speed grade's aimed at 0.20 ns.
# Sign-off holds clock pins to 150 ps at the typical corner, and an aim of
# 0.30 ns read 178 ps there (run 029).
set clock_max_slew      0.22
