# The flow leaves scan_en free and times it as an input, as the design's flow
# constraints do.
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]
set_input_delay -clock core_clk 0.0 [get_ports {data_in scan_en}]
set_output_delay -clock core_clk 0.0 [get_ports data_out]
