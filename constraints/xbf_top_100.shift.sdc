# ============================================================================
# xbf_top_100.shift.sdc : 100 MHz subsystem, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 50.000 [get_ports clk]

# In scan shift the chip's clock controller drives the register clock in
# phase with clk, so both form one timing domain at the same rate.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]

set_clock_uncertainty -setup 0.350 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# The two clock ports may lie 0.10 ns apart at the boundary. Paths between
# the clocks carry that skew on top of the uncertainty.
set_clock_uncertainty -setup 0.450 -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.450 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  0.150 -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -hold  0.150 -from [get_clocks axi_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# mode
# ----------------------------------------------------------------------------
# Scan shift runs every flip-flop along its chain, with the reset
# synchronizers bypassed and every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# electrical
# ----------------------------------------------------------------------------
# The SRAM views ask 0.04 ns at their address and mask pins, which no cell
# meets. The flow reads a copy of the views without that limit, and this
# bound, the views' own default, holds those pins and the rest of the top.
set_max_transition 0.500 [current_design]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival axi_clk]

# input streams from the corner-turn block
set stream_inputs [get_ports {vec0_valid vec0_data[*] vec0_channel[*] vec0_first vec1_valid vec1_data[*] vec1_channel[*] vec1_first}]
set_input_delay  {*}$core_outside -max 4.000 $stream_inputs
set_input_delay  {*}$core_outside -min 0.000 $stream_inputs
set_output_delay {*}$core_outside -max 4.000 [get_ports {vec0_ready vec1_ready}]
set_output_delay {*}$core_outside -min 0.000 [get_ports {vec0_ready vec1_ready}]

# beam to the packetizer
set beam_outputs [get_ports {beam_valid beam_data[*] beam_lane_valid[*] beam_channel[*] beam_first[*]}]
set_output_delay {*}$core_outside -max 4.480 $beam_outputs
set_output_delay {*}$core_outside -min 0.000 $beam_outputs
set_input_delay  {*}$core_outside -max 4.480 [get_ports beam_ready]
set_input_delay  {*}$core_outside -min 0.000 [get_ports beam_ready]

# visibility dump to the packetizer
set dump_outputs [get_ports {dump_valid dump_data[*] dump_channel[*] dump_baseline[*] dump_last}]
set_output_delay {*}$core_outside -max 4.480 $dump_outputs
set_output_delay {*}$core_outside -min 0.000 $dump_outputs
set_input_delay  {*}$core_outside -max 4.480 [get_ports dump_ready]
set_input_delay  {*}$core_outside -min 0.000 [get_ports dump_ready]

# AXI4-Lite registers
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$register_outside -max 10.000 $axi_inputs
set_input_delay  {*}$register_outside -min 0.000  $axi_inputs
set_output_delay {*}$register_outside -max 10.000 $axi_outputs
set_output_delay {*}$register_outside -min 0.000  $axi_outputs

# test
set_input_delay  {*}$core_outside -max 2.400 [get_ports {test_mode scan_en}]
set_input_delay  {*}$core_outside -min 0.000 [get_ports {test_mode scan_en}]

# scan chains, 40% of the shift cycle on each side
set_input_delay  {*}$core_outside -max 20.000 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0.000  [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 20.000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.000  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# asynchronous resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous at the ports. In scan shift the bypass takes
# them straight to the reset pins, where they stand still while the chains
# shift. The bound keeps their wires short, and their hold check is left out
# because no clock edge launches them.
set_max_delay 10.000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
