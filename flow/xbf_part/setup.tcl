# ============================================================================
# setup.tcl : partition layout settings
# ============================================================================
set sdc_file         constraints/xbf_part.func.sdc
set test_inputs      {scan_en test_mode}
set macro_lefs       {}
set macro_libs       {}
set tie_cells        {sky130_fd_sc_hd__conb_1}

# ----------------------------------------------------------------------------
# floorplan
# ----------------------------------------------------------------------------
# The side follows from the scan netlist's cell area. Placement, repair and
# the clock tree grew that area by 6.0% (run 009), and taps take 1.66% of the
# core, so the placed cells come to 49.4% of a core of whole rows.
set utilization      0.495
set growth           1.060
set tap_share        0.0166
set core_margin      5.44
set site             unithd
set row_height       2.72

set routing_layers   met1-met4
set clock_layers     met3-met4
set signal_wire_layer met2
set clock_wire_layer  met3

# pins on the north edge, west to east, at four met2 tracks apart
set pin_layer        met2
set pin_pitch        1.84
set pin_group_gap    20.0
set pin_groups {
  {vec_valid vec_ready vec_first vec_tag vec_channel vec_data}
  {wgt_valid wgt_index wgt_channel wgt_data}
  {rst_n test_mode scan_en scan_in scan_out clk}
  {cfg_beam_shift}
  {sum_valid sum_ready sum_tag sum_channel sum_word sum_data}
  {beam_valid beam_first beam_channel beam_data}
}

# ----------------------------------------------------------------------------
# power grid and taps
# ----------------------------------------------------------------------------
set power_net        VPWR
set ground_net       VGND
set rail_width       0.48
set strap_layer      met4
set strap_width      1.60
set strap_spacing    1.60
set strap_pitch      50.00
set strap_offset     10.00

set tap_cell         sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance     14

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------
set scan_chains      4
set scan_enable      scan_en
set scan_input       scan_in
set scan_output      scan_out
set scan_columns     8
set scan_tail_exclude {*stages[0]* *sync*}

# ----------------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------------
set place_density    0.60
set setup_margin     0.05
set hold_margin      0.05
set clock_max_skew   0.25
set clock_tree_options {}
set opt_config       {}
set route_setup_options {}

# spare cells for the beam output stage, beside its registers
set spare_anchor     {beam_valid beam_first beam_channel[*] beam_data[*]}
set spare_tie        sky130_fd_sc_hd__conb_1
set spare_cells {
  sky130_fd_sc_hd__nand2_2    6
  sky130_fd_sc_hd__nor2_2     6
  sky130_fd_sc_hd__inv_2      6
  sky130_fd_sc_hd__xor2_2     4
  sky130_fd_sc_hd__mux2_2     4
  sky130_fd_sc_hd__a21oi_2    4
  sky130_fd_sc_hd__o21ai_2    4
  sky130_fd_sc_hd__and2_2     4
  sky130_fd_sc_hd__or2_2      4
  sky130_fd_sc_hd__buf_2      4
  sky130_fd_sc_hd__dfrtp_1    12
}

# ----------------------------------------------------------------------------
# configuration
# ----------------------------------------------------------------------------
# Another configuration of the partition reads its own settings after these.
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
