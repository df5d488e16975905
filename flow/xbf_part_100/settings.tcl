# ============================================================================
# settings.tcl : partition settings of the 100 MHz speed grade
# ============================================================================
set sdc_file         constraints/xbf_part_100.func.sdc

# ----------------------------------------------------------------------------
# floorplan
# ----------------------------------------------------------------------------
# The outline of release 2.0, 236 rows, until the speed grade's own is
# derived at its RTL freeze.
set core_rows        236
