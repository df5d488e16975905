# ============================================================================
# settings.tcl : top settings of the 100 MHz speed grade
# ============================================================================
source flow/xbf_top_rev/settings.tcl

# The functional constraints, with the layout's own exception on the test
# inputs.
set sdc_file            flow/xbf_top_100/flow.sdc

# ----------------------------------------------------------------------------
# test bypasses
# ----------------------------------------------------------------------------
set port_buffer         sky130_fd_sc_hd__buf_4
