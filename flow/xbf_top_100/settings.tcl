# ============================================================================
# settings.tcl : top settings of the 100 MHz speed grade
# ============================================================================
source flow/xbf_top_rev/settings.tcl

set sdc_file            constraints/xbf_top_100.func.sdc
