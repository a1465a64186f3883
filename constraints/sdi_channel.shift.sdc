# CLOCKS
# The top's clock mux puts scan_clk on our core_clk pin, and our own muxes
# carry it onto the rx_wclk and tx_wclk trees.
create_clock -name scan_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# TEST CONTROLS
# Shift runs with every tree on scan_clk and every register on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# CORE_CLK INTERFACES
# Shift keeps the functional budgets in ns. The top's port registers take
# scan_clk through the same trunk, so hold across the levels is as in func.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set core_inputs [get_ports {
  desk_data[*] desk_valid desk_align
  tx_grant tx_ready
  rxa_data[*] rxa_valid rxa_first rxa_last
  rxb_data[*] rxb_valid rxb_first rxb_last
  media_time[*]
  reg_valid reg_write reg_addr[*] reg_wdata[*]
}]
set core_outputs [get_ports {
  link_data[*] link_valid
  tx_request
  tx_data[*] tx_valid tx_first tx_last
  rxa_ready rxb_ready
  freq_word[*] freq_valid
  reg_ack reg_rdata[*]
}]

set_input_delay {*}$scan_outside -max 4.35 $core_inputs
set_input_delay {*}$scan_outside -min 0.0 $core_inputs
set_output_delay {*}$scan_outside -max 4.35 $core_outputs
set_output_delay {*}$scan_outside -min 0.0 $core_outputs

# SCAN PORTS
# The chains run between the chip's test pins and ours. Each side gets half
# of the scan_clk period.
set_input_delay {*}$scan_outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# SDI INTERFACES
# The SDI registers shift on scan_clk like every other register, so in shift
# their pins take the partition's port budget against the mean scan_clk
# arrival, as the core_clk interfaces do.
set_input_delay {*}$scan_outside -max 4.35 [get_ports {sdi_rx_data[*] sdi_rx_valid}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {sdi_rx_data[*] sdi_rx_valid}]
set_output_delay {*}$scan_outside -max 4.35 [get_ports {sdi_tx_data[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {sdi_tx_data[*]}]

# RESETS
# In test mode the reset pins drive every register directly, and the tester
# changes them only against scan_clk. Our share of the block's 24 ns is 16 ns
# from our pin, and it holds the setup uncertainty, which a path delay does
# not take, so the bound is 14.8 ns. The timer takes the recovery time out
# itself. The top's route to our pin has the other 8 ns. Hold has no meaning
# for a pin that the tester holds through the whole shift.
set reset_ports [get_ports {rst_core_n rst_rx_n rst_tx_n}]
set_max_delay -ignore_clock_latency 14.8 -from $reset_ports
set_false_path -hold -from $reset_ports

# rst_tx_n also reaches the data input of two core_clk synchronizers, which
# test mode bypasses. It is referred to scan_clk, against which the tester
# changes it, to give those inputs an arrival.
set_input_delay -clock scan_clk 0.0 [get_ports rst_tx_n]
