# ============================================================================
# func.sdc : functional mode without a case analysis on scan_en
# ============================================================================
create_clock -name clk -period 10.000 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

# mode
set_case_analysis 0 [get_ports test_mode]
set_input_delay -clock clk 2.400 [get_ports scan_en]
