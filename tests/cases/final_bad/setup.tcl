# ============================================================================
# setup.tcl : supply names of the failing final-check case
# ============================================================================
set power_net  VPWR
set ground_net VGND
set macro_lefs {}
