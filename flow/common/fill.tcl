# ============================================================================
# fill.tcl : filler cells in the free sites of routed rows
# ============================================================================
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/$design/route.tcl

filler_placement $fill_cells

# supplies of the new cells
add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
global_connect

check_placement -verbose

source flow/common/close.tcl
