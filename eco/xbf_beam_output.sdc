# ============================================================================
# xbf_beam_output.sdc : beam output stage alone, path estimate
# ============================================================================

# ----------------------------------------------------------------------------
# clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 12.500 [get_ports clk]
set_clock_uncertainty -setup 0.350 [get_clocks clk]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# ----------------------------------------------------------------------------
# inputs from the tree and shift registers
# ----------------------------------------------------------------------------
# Every input leaves a register of the partition in the same clock, so it is
# driven by a flip-flop's output with its clock-to-output as the delay.
set stage_inputs [get_ports {in_valid in_channel[*] in_first sum_re[*] sum_im[*] shift[*]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__dfrtp_1 -pin Q $stage_inputs
set_input_delay -clock clk 0.800 $stage_inputs
set_input_delay -clock clk 0.000 [get_ports rst_n]

# ----------------------------------------------------------------------------
# outputs into the top's wires
# ----------------------------------------------------------------------------
set_load 0.010 [all_outputs]
set_output_delay -clock clk 7.000 [all_outputs]
