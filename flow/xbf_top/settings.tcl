# ============================================================================
# settings.tcl : outline, macro, pin and grid settings of xbf_top
# ============================================================================

# masters
set part_master           xbf_part
set bank_master           sky130_sram_2kbyte_1rw1r_32x512_8
set weight_master         sky130_sram_1kbyte_1rw1r_32x256_8
set tap_master            sky130_fd_sc_hd__tapvpwrvgnd_1
set site_name             unithd

# outline
set aspect_ratio          1.5
set core_margin           40.0
set partition_channel     30.0
set band_height           300.0
set macro_gap             100.0
set row_halo_x            4.0
set row_halo_y            2.72
set tap_distance          14.0

# SRAM top edges sit this far above a multiple of the grid step
set sram_edge_step        6.9
set sram_edge_low         0.8
set sram_edge_high        1.5

# orientations
set bank_orient           R270
set weight_orient         R0

# pins
set pin_layer_hor         met3
set pin_layer_ver         met2
set pin_spacing_tracks    2
set north_pin_span        0.5

# supply grid
set supply_power          VDD
set supply_ground         VSS
set met4_width            1.6
set met4_pitch            27.14
set met4_offset           13.57
set met5_pitch            54.4
set feed_length           2.0

# placement
set place_density         0.6
set mouth_depth           20.0
