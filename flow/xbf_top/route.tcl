# ============================================================================
# route.tcl : top routing, fill and extraction settings
# ============================================================================

# ----------------------------------------------------------------------------
# routing
# ----------------------------------------------------------------------------
# The partitions' abstracts close met1 to met4 over their dies, so the top
# crosses them on met5 alone.
set route_bottom_layer  met1
set route_top_layer     met5

# Capacity held back on each layer in global routing. Met1 carries the rails
# and most pin access, so it keeps the most in hand.
set route_adjustments {
  met1  0.45
  met2  0.35
  met3  0.20
  met4  0.15
  met5  0.10
}

set route_setup_margin  0.05
set route_hold_margin   0.10

# Extraction at the slow corner's wire corner reads long nets' slews up to a
# quarter above the routed estimate, so the repair keeps 30% of each slew
# limit in hand.
set route_slew_margin   30
set route_cap_margin    10

# After routing, the repair reads extracted parasitics, so a small margin
# serves.
set post_route_slew_margin 10
set post_route_rounds       4

# A net whose pins lie on either side of an SRAM is routed round it, where
# repair sees a straight wire over the macro and places no buffer. Such a net
# that still breaks its slew limit takes a buffer beside the macro's nearer
# end, 10 um off its edge.
set detour_buffer_cell  sky130_fd_sc_hd__buf_8
set detour_halo         10.0

# ----------------------------------------------------------------------------
# antennas
# ----------------------------------------------------------------------------
set antenna_diode        sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
set antenna_rounds       3
set macro_input_buffer   sky130_fd_sc_hd__buf_2

# ----------------------------------------------------------------------------
# fill
# ----------------------------------------------------------------------------
set fill_cells {
  sky130_fd_sc_hd__fill_8
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}

# ----------------------------------------------------------------------------
# extraction
# ----------------------------------------------------------------------------
# Each timing corner takes the kit's rules of its own wire corner.
set extraction_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules {
  slow     rules.openrcx.sky130A.max.calibre
  typical  rules.openrcx.sky130A.nom.calibre
  fast     rules.openrcx.sky130A.min.calibre
}

# sign-off limit on register clock pins at the typical corner
set clock_pin_slew_limit 0.150

# ----------------------------------------------------------------------------
# configuration
# ----------------------------------------------------------------------------
# Another configuration of the top reads its own routing settings after
# these.
if {[info exists ::env(FLOW_ROUTE_SETTINGS)]} {
  source $::env(FLOW_ROUTE_SETTINGS)
}
