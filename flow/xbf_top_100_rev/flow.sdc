# ============================================================================
# flow.sdc : layout constraints of the 100 MHz top revision
# ============================================================================
source flow/xbf_top_100/flow.sdc

# ----------------------------------------------------------------------------
# reset ports through the test leg of their synchronizers
# ----------------------------------------------------------------------------
# With test_mode free the layout times the reset ports through the bypass of
# each synchronizer into the logic that reads the reset, at the functional
# bound of 8 ns. Only the shift mode times that leg, where the bound is
# 10 ns, because the functional mode holds test_mode at 0.
set_max_delay 10.000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] \
  -through [get_nets {u_reset.u_core_sync.bypass_n u_reset.u_axi_sync.bypass_n}]
