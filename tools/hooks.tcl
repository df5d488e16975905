# ============================================================================
# hooks.tcl : layout tool commands beyond OpenROAD's
# ============================================================================

# ----------------------------------------------------------------------------
# layer range of single nets
# ----------------------------------------------------------------------------
# OpenROAD gives layer ranges only to all signal or all clock nets. The
# layout tool holds named nets to a range of their own, which its global and
# detailed routers and its repairs keep to.
proc keep_net_layers {layers nets} {
  if {[llength $nets] == 0} {
    return 0
  }
  set_net_routing -layers $layers [get_nets $nets]
  return [llength $nets]
}
