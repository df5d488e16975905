# ============================================================================
# flow.sdc : layout constraints of the 100 MHz top
# ============================================================================
source constraints/xbf_top_100.func.sdc

# ----------------------------------------------------------------------------
# test inputs
# ----------------------------------------------------------------------------
# The flow frees test_mode and scan_en, so that both legs of the bypass and
# scan muxes are timed. Paths launched at the two ports are false, because
# every sign-off mode holds both constant. Left in, the test_mode paths
# through the reset bypasses sent placement repair into buffering nets whose
# paths had met (run 025).
set_false_path -from [get_ports {test_mode scan_en}]
