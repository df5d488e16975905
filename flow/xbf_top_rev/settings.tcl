# ============================================================================
# settings.tcl : settings of the top's base-layer revision
# ============================================================================

# ----------------------------------------------------------------------------
# reset stages
# ----------------------------------------------------------------------------
# One register a region, named u_rst_<region>. The stage of partition p
# and the top's register p that it feeds stand beside that partition's
# reset pin. Every other stage and its bypass go to the free site nearest
# the median of the registers it resets, since the mean of a region that
# spans a macro can fall inside it.
set reset_stages        {u_rst_*}
set reset_stage_count   19
set part_reset_register {u_reset.part_rst_q\\\[%d\\\]*}
set part_reset_pin      rst_n
set part_reset_offset   6.0
set reset_trace_depth   12
set reset_fanout        24
set reset_buffer        sky130_fd_sc_hd__buf_4

# ----------------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------------
# depth below the weight store's mouth kept clear with its east channel, um
set channel_strip       120.0

# ----------------------------------------------------------------------------
# spare clusters and repeaters
# ----------------------------------------------------------------------------
# One cover takes every top flip-flop, group by group, so that a cluster
# also serves the neighbouring groups. After the cover, repair, clock tree
# and detailed placement moved flip-flops by up to 16 um and cluster
# centres by up to 7 um, so the cover keeps 25 um of the 300 um cluster
# limit and 20 um of the 120 um repeater limit.
set spare_reach         275.0
set repeater_reach      100.0

# candidate windows, x step and rows
set spare_grid          {40.0 16}
set repeater_grid       {10.0 4}

# A repeater row holds its tie and two buffers on a pitch of six sites, so
# that it fits the strips beside the macros. Two buffers let one repeater
# serve two size 1 taps of a change.
set repeater_pitch      2.76

set spare_cells_cover {
  sky130_fd_sc_hd__nand2_2    3
  sky130_fd_sc_hd__nor2_2     4
  sky130_fd_sc_hd__inv_2      3
  sky130_fd_sc_hd__a21oi_2    2
  sky130_fd_sc_hd__o21ai_2    2
  sky130_fd_sc_hd__mux2_2     2
  sky130_fd_sc_hd__xor2_2     1
  sky130_fd_sc_hd__buf_4      2
  sky130_fd_sc_hd__dfrtp_2    1
}

set repeater_cells {
  sky130_fd_sc_hd__buf_4      2
}

# group, registers
set spare_groups {
  vector   {u_west0.u_skid.* u_west1.u_skid.*}
  lane0    {u_merger.lane\\\[0\\\].*}
  lane1    {u_merger.lane\\\[1\\\].*}
  beam     {u_merger.*}
  dump     {u_dump.*}
  axi      {u_regs.s_axi_* u_regs.ar_* u_regs.aw_* u_regs.w_*}
  slice0   {u_slice0.*}
  slice1   {u_slice1.*}
  slice2   {u_slice2.*}
  slice3   {u_slice3.*}
  bank     {u_bank0.* u_bank1.* u_bank2.* u_bank3.*}
  weights  {u_weights.*}
  regs     {u_regs.*}
  hand     {u_weights.hand_* u_regs.hand_*}
  rest     {*}
}

# ----------------------------------------------------------------------------
# hold repair after the routed repair
# ----------------------------------------------------------------------------
# margin under the 0.5 ns limit below which a clock driver is left as it is
set clock_slew_margin   0.03
