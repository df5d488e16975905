# ============================================================================
# settings.tcl : top settings of the power-recovered speed grade
# ============================================================================
source flow/xbf_top_100/settings.tcl

# ----------------------------------------------------------------------------
# power recovery
# ----------------------------------------------------------------------------
# The register tree keeps the speed grade's aim of 0.20 ns. An aim of
# 0.30 ns read 178 ps at the clock pins at the typical corner against
# sign-off's 150 ps, and one of 0.22 ns left the root of the axi_clk tree at
# 0.539 ns at the slow corner and took 0.5 mW more than 0.20 ns (run 030).
