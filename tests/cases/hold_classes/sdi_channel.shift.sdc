create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]
set_input_delay -clock core_clk 0.0 [get_ports data_in]
set_output_delay -clock core_clk 0.0 [get_ports data_out]
# scan_en is held low in func and high in shift, as in the design's modes
set_case_analysis 1 [get_ports scan_en]
