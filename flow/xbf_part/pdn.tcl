# ============================================================================
# pdn.tcl : partition power grid, met1 rails and met4 straps
# ============================================================================
add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
global_connect

set_voltage_domain -power $power_net -ground $ground_net

# The met4 straps are the partition's supply pins. The top joins them with
# met5 straps that cross the whole row of partitions.
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list met1 $strap_layer]

pdngen
