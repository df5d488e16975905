# ============================================================================
# settings.tcl : top settings of the speed grade's revision
# ============================================================================
source flow/xbf_top_100_lp/settings.tcl
