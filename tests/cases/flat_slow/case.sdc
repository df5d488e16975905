# ============================================================================
# case.sdc : a clock that no path of the case can meet
# ============================================================================
create_clock -name clk -period 0.400 [get_ports clk]
set_input_delay  0.000 -clock clk [get_ports data_in]
set_output_delay 0.000 -clock clk [get_ports data_out]
