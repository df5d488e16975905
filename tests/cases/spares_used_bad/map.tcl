# ============================================================================
# map.tcl : case, one nor2 and its buffer onto a port
# ============================================================================

set clamp_connections {
  spare_merger_2_nor2_2   A    tap:u_merger.beam_data\[1\]$_DFFE_PP0P_/Q
  spare_merger_2_nor2_2   B    tap:u_merger.beam_data\[2\]$_DFFE_PP0P_/Q
  spare_merger_4_buf_4    A    spare:spare_merger_2_nor2_2
}

set clamp_outputs {
  output_0                A    spare:spare_merger_4_buf_4
}

set version_connections {
  u_regs.g_version\[0\].u_tie.u_cell   HI   LO
  u_regs.g_version\[1\].u_tie.u_cell   LO   HI
}
