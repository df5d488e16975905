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

# ----------------------------------------------------------------------------
# clock-tree slew aim
# ----------------------------------------------------------------------------
# OpenROAD's tree builder takes its slew aim from the libraries. The layout
# tool's takes an aim at the register pins of its own.
proc clock_tree_slew_options {slew} {
  return [list -max_slew $slew]
}

# ----------------------------------------------------------------------------
# setup repair of failing paths alone
# ----------------------------------------------------------------------------
# Before detailed routing the layout tool's setup repair sizes the cells of
# every path together, most of them on paths that meet. Its own option keeps
# the repair to the cells of failing paths.
proc failing_paths_repair_options {} {
  return {-few_cells}
}
