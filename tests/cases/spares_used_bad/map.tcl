# ============================================================================
# map.tcl : case, a nor2 onto a port and two logic moves
# ============================================================================

set clamp_connections {
  spare_merger_2_nor2_2   A    tap:u_merger.beam_data\[1\]$_DFFE_PP0P_/Q
  spare_merger_2_nor2_2   B    tap:u_merger.beam_data\[2\]$_DFFE_PP0P_/Q
  spare_merger_4_buf_4    A    spare:spare_merger_2_nor2_2
}

set clamp_outputs {
  output_0                A    spare:spare_merger_4_buf_4
  u_merger.pick_2         B    tap:u_merger.beam_data\[1\]$_DFFE_PP0P_/Q
  u_merger.arrive_2       X    net:eco_arrive_2
}

set version_connections {
  u_regs.g_version\[0\].u_tie.u_cell   HI   LO
  u_regs.g_version\[1\].u_tie.u_cell   LO   HI
}
