# ============================================================================
# route.tcl : routing settings of the speed grade's top revision
# ============================================================================
source flow/xbf_top_100_lp/route.tcl
