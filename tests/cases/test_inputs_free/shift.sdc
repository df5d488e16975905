# ============================================================================
# shift.sdc : scan shift mode with both test ports held
# ============================================================================
create_clock -name clk -period 50.000 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]

# mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
