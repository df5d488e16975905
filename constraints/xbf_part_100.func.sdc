# ============================================================================
# xbf_part_100.func.sdc : 100 MHz partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10.000 [get_ports clk]
set_clock_uncertainty -setup 0.350 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# mode
# ----------------------------------------------------------------------------
# Functional operation holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# vectors from the west skid buffer, up to 2.5 mm away
set vector_inputs [get_ports {vec_data[*] vec_channel[*] vec_first vec_tag[*]}]
set_input_delay  {*}$outside -max 4.800 $vector_inputs
set_input_delay  {*}$outside -min 0.000 $vector_inputs

# The wires to the slices do not shorten with the period. The valid and
# ready pins keep the top's measured share at the worst placement.
set_input_delay  {*}$outside -max 5.300 [get_ports vec_valid]
set_input_delay  {*}$outside -min 0.000 [get_ports vec_valid]
set_output_delay {*}$outside -max 7.000 [get_ports vec_ready]
set_output_delay {*}$outside -min 0.000 [get_ports vec_ready]

# weight loads from the weight store
set weight_inputs [get_ports {wgt_valid wgt_data[*] wgt_channel[*] wgt_index[*]}]
set_input_delay  {*}$outside -max 4.800 $weight_inputs
set_input_delay  {*}$outside -min 0.000 $weight_inputs

# burst sums to the bank controller above the partition
set sum_outputs [get_ports {sum_valid sum_data[*] sum_channel[*] sum_word[*] sum_tag[*]}]
set_output_delay {*}$outside -max 5.600 $sum_outputs
set_output_delay {*}$outside -min 0.000 $sum_outputs
set_input_delay  {*}$outside -max 3.200 [get_ports sum_ready]
set_input_delay  {*}$outside -min 0.000 [get_ports sum_ready]

# beam samples to the merger at the east end
set beam_outputs [get_ports {beam_valid beam_data[*] beam_channel[*] beam_first}]
set_output_delay {*}$outside -max 6.800 $beam_outputs
set_output_delay {*}$outside -min 0.000 $beam_outputs

# configuration from the register block
set_input_delay  {*}$outside -max 4.800 [get_ports {cfg_beam_shift[*]}]
set_input_delay  {*}$outside -min 0.000 [get_ports {cfg_beam_shift[*]}]

# reset, test and scan from the north of the top
set control_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 4.800 $control_inputs
set_input_delay  {*}$outside -min 0.000 $control_inputs
set_output_delay {*}$outside -max 4.800 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {scan_out[*]}]
