# ============================================================================
# setup.tcl : partition settings that miss the floorplan and scan targets
# ============================================================================
set utilization       0.60
set routing_layers    met1-met5
set scan_chains       1
set scan_enable       scan_en
set scan_input        scan_in
set scan_output       scan_out
set scan_tail_exclude {chain_tail}
