# ============================================================================
# setup.tcl : top layout settings
# ============================================================================
set sdc_file            constraints/xbf_top.func.sdc
set test_inputs         {scan_en test_mode}
set macro_lefs          $::env(TOP_MACRO_LEFS)
set macro_libs          $::env(TOP_MACRO_LIBS)
set sram_libs           $::env(TOP_SRAM_LIBS)
set tie_cells           {sky130_fd_sc_hd__conb_1}

# ----------------------------------------------------------------------------
# masters
# ----------------------------------------------------------------------------
set part_master         xbf_part
set bank_master         sky130_sram_2kbyte_1rw1r_32x512_8
set weight_master       sky130_sram_1kbyte_1rw1r_32x256_8
set site                unithd

# Instances come in the order of the first number in their names, so that
# u_part2 and u_bank2.u_ram.u_macro both come third.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {(\d+)} [$inst getName] -> index
      lappend found [list [expr {[info exists index] ? $index : 0}] $inst]
      unset -nocomplain index
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc part_view {corner} {
  file join $::env(TOP_PART_VIEW_DIR) xbf_part.$corner.lib
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# ----------------------------------------------------------------------------
# floorplan
# ----------------------------------------------------------------------------
set aspect_ratio        1.5
set core_margin         40.0
set partition_channel   30.0
set band_height         300.0
set macro_gap           100.0
set row_halo_x          4.0
set row_halo_y          2.72

# SRAM top edges sit 0.8 to 1.5 um above a multiple of 6.9 um
set sram_edge_step      6.9
set sram_edge_low       0.8
set sram_edge_high      1.5

set bank_orient         R270
set weight_orient       R0

set tap_cell            sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance        14

# ----------------------------------------------------------------------------
# pins
# ----------------------------------------------------------------------------
set pin_layer_hor       met3
set pin_layer_ver       met2
set pin_spacing_tracks  2
set pins_west           {vec0_* vec1_*}
set pins_east           {beam_* dump_*}

# ----------------------------------------------------------------------------
# power grid
# ----------------------------------------------------------------------------
set power_net           VPWR
set ground_net          VGND
set rail_width          0.48
set met4_width          1.60
set met4_pitch          27.14
set met4_offset         13.57
set met5_pitch          54.40
set feed_length         2.0

# ----------------------------------------------------------------------------
# scan and placement
# ----------------------------------------------------------------------------
set scan_chains         4
set scan_enable         scan_en
set scan_input          scan_in
set scan_output         scan_out
set scan_columns        2
set scan_tail_exclude   [list {*stages\[0\]*}]
set scan_main_clock     clk
set scan_lockup_latch   sky130_fd_sc_hd__dlxtn_1

# At 0.60 the cells crowded the gaps beside the weight store, where global
# routing ran 1,243 tracks over its adjusted capacity; 0.45 spreads them.
set place_density       0.45
set setup_margin        0.05
set mouth_depth         20.0
set routing_layers      met1-met5
set clock_layers        met3-met5

# Long nets of the top run mostly on met3 and above.
set signal_wire_layer   met3
set clock_wire_layer    met4

# ----------------------------------------------------------------------------
# spare and revision cells
# ----------------------------------------------------------------------------
set spare_tie           sky130_fd_sc_hd__conb_1
set spare_pitch         8.0
set spare_halo          10.0
set revision_cells      {u_regs.g_version*.u_tie.u_cell}
set revision_anchor     {u_regs.s_axi_rdata\\\[[0-7]\\\]*}
set revision_pitch      4.0

set spare_cells_40 {
  sky130_fd_sc_hd__nand2_2    4
  sky130_fd_sc_hd__nor2_2     4
  sky130_fd_sc_hd__inv_2      4
  sky130_fd_sc_hd__a21oi_2    3
  sky130_fd_sc_hd__o21ai_2    3
  sky130_fd_sc_hd__mux2_2     4
  sky130_fd_sc_hd__xor2_2     3
  sky130_fd_sc_hd__buf_4      3
  sky130_fd_sc_hd__dfrtp_2    4
  sky130_fd_sc_hd__dfxtp_2    3
}
set spare_cells_24 {
  sky130_fd_sc_hd__nand2_2    3
  sky130_fd_sc_hd__nor2_2     3
  sky130_fd_sc_hd__inv_2      2
  sky130_fd_sc_hd__a21oi_2    2
  sky130_fd_sc_hd__o21ai_2    2
  sky130_fd_sc_hd__mux2_2     2
  sky130_fd_sc_hd__xor2_2     1
  sky130_fd_sc_hd__buf_4      2
  sky130_fd_sc_hd__dfrtp_2    2
  sky130_fd_sc_hd__dfxtp_2    2
}

# cluster, registers it stands beside, their clock, mix
set spare_clusters [list \
  regs    {u_regs.*}              axi_clk $spare_cells_40 \
  weights {u_weights.u_updater.*} clk     $spare_cells_40 \
  merger  {u_merger.*}            clk     $spare_cells_40 \
  dump    {u_dump.*}              clk     $spare_cells_24 \
  slice0  {u_slice0.*}            clk     $spare_cells_24 \
  slice1  {u_slice1.*}            clk     $spare_cells_24 \
  slice2  {u_slice2.*}            clk     $spare_cells_24 \
  slice3  {u_slice3.*}            clk     $spare_cells_24 \
]

# ----------------------------------------------------------------------------
# clock trees
# ----------------------------------------------------------------------------
set clock_max_skew      0.30
set clock_max_slew      0.20
set clock_tree_options  {}
set opt_config          {}
set tree_setup_options  {}
set route_setup_options {}
set clock_delay_cell    sky130_fd_sc_hd__clkbuf_2
set part_clock_pins     {u_part*/clk}
set part_delay_cell     sky130_fd_sc_hd__clkbuf_8
set hold_margin         0.10

# ----------------------------------------------------------------------------
# configuration
# ----------------------------------------------------------------------------
# Another configuration of the top reads its own settings after these.
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
