create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4.35 [get_ports data_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports data_in]
set_output_delay {*}$core_outside -max 4.35 [get_ports data_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports data_out]
