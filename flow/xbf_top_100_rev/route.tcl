# ============================================================================
# route.tcl : routing settings of the speed grade's top revision
# ============================================================================
source flow/xbf_top_100_lp/route.tcl

# ----------------------------------------------------------------------------
# repair on global routes
# ----------------------------------------------------------------------------
# The routed repair holds every pin to 0.425 ns on extracted wires, 15% under
# the limit, so the repair on global routes keeps the same share in hand.
# With 30% it buffered 2,882 nets, most of them once, that met 0.425 ns.
set route_slew_margin 15

# ----------------------------------------------------------------------------
# setup on the extracted wires
# ----------------------------------------------------------------------------
# With each setup repair on failing paths alone, the estimate of global
# routes read 0.44 ns more on the longest partition input than the routed
# wires gave (vec_tag of partition 0, +0.002 ns routed). The hold stage
# repairs the paths under 0.10 ns on extracted wires first.
source $::env(PNR_HOOKS)
set routed_setup_margin  0.10
set routed_setup_options [failing_paths_repair_options]

# The routed wires read up to 0.9 ns more than the global routes on the
# longest paths (dump_ready into the weight store's clock gate, vec_tag into
# the partitions), so the repair on global routes keeps 0.40 ns in hand on
# the paths it changes.
set route_setup_margin 0.40

# ----------------------------------------------------------------------------
# antennas
# ----------------------------------------------------------------------------
# The macro inputs over 85% of their limit are read by sign-off's checker and
# driven from a buffer beside the pin in a stage of their own, so the routed
# rounds repair the nets that break the rules alone. A round for a few macro
# inputs repaired every net over 70% of its limit, with 1,103 diodes.
unset -nocomplain antenna_check_share
