# ============================================================================
# map.tcl : case, a constant taken from the other spare row
# ============================================================================

set clamp_connections {
  spare_merger_2_xor2_2    A    tap:u_merger.beam_data\[1\]$_DFFE_PP0P_/Q
  spare_merger_2_xor2_2    B    high:spare_merger_tie_0
  spare_merger_5_a21oi_2   A1   tap:u_merger.beam_data\[2\]$_DFFE_PP0P_/Q
  spare_merger_5_a21oi_2   A2   high:spare_merger_tie_0
  spare_merger_5_a21oi_2   B1   spare:spare_merger_2_xor2_2
  spare_merger_6_buf_4     A    spare:spare_merger_5_a21oi_2
}

set clamp_outputs {
  output_0                 A    spare:spare_merger_6_buf_4
}

set version_connections {
  u_regs.g_version\[0\].u_tie.u_cell   HI   LO
  u_regs.g_version\[1\].u_tie.u_cell   LO   HI
}
