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

# ----------------------------------------------------------------------------
# spare clusters and repeaters
# ----------------------------------------------------------------------------
# At 10 ns repair moved a bank register 40 um after the cover, past the
# revision's 25 um allowance, so the cover keeps 50 um of the 300 um cluster
# limit and 30 um of the 120 um repeater limit.
set spare_reach         250.0
set repeater_reach      90.0
