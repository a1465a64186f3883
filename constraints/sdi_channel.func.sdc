# CLOCKS
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name rx_wclk -period 13.468 [get_ports rx_wclk]
create_clock -name tx_wclk -period 13.466 [get_ports tx_wclk]

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.404 [get_clocks {rx_wclk tx_wclk}]
set_clock_uncertainty -hold 0.050 [get_clocks {core_clk rx_wclk tx_wclk}]

# TEST CONTROLS
# Functional mode runs with the word clock roots on their own pins and scan off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The root muxes of the word clock trees select their own pin here, but the
# timer's clock network ignores case analysis and still counts core_clk on
# every word clock register. Disable the test clock arc of each mux, found as
# the mux that the word clock pin drives.
set word_clock_roots [get_cells -of_objects [get_pins -of_objects [get_nets {rx_wclk tx_wclk}] -filter "direction == input"] -filter "ref_name =~ sg13g2_mux2*"]
set_disable_timing -from A1 -to X $word_clock_roots

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# CORE_CLK INTERFACES
# Budgets count from the mean clock arrival at our registers, so they are set
# after the case analysis that decides which registers core_clk reaches.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set core_inputs [get_ports {
  desk_data[*] desk_valid desk_align
  tx_grant tx_ready
  rxa_data[*] rxa_valid rxa_first rxa_last
  rxb_data[*] rxb_valid rxb_first rxb_last
  media_time[*]
  reg_valid reg_write reg_addr[*] reg_wdata[*]
  scan_in[*]
}]
set core_outputs [get_ports {
  link_data[*] link_valid
  tx_request
  tx_data[*] tx_valid tx_first tx_last
  rxa_ready rxb_ready
  freq_word[*] freq_valid
  reg_ack reg_rdata[*]
  scan_out[*]
}]

set_input_delay {*}$core_outside -max 4.35 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 4.35 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# SDI INTERFACES
# The SerDes launches and captures with the word clock as it arrives at our
# pin, so these budgets count from the clock pin and our insertion counts.
set_input_delay -clock rx_wclk -max 5.4 [get_ports {sdi_rx_data[*] sdi_rx_valid}]
set_input_delay -clock rx_wclk -min 0.0 [get_ports {sdi_rx_data[*] sdi_rx_valid}]
set_output_delay -clock tx_wclk -max 5.4 [get_ports {sdi_tx_data[*]}]
set_output_delay -clock tx_wclk -min 0.0 [get_ports {sdi_tx_data[*]}]

# RESETS
# Asynchronous assert into each reset synchronizer. The bound keeps the reset
# net within one core_clk cycle, and hold has no meaning for an asynchronous pin.
set reset_ports [get_ports {rst_core_n rst_rx_n rst_tx_n}]
set_max_delay -ignore_clock_latency 8.695 -from $reset_ports
set_false_path -hold -from $reset_ports

# rst_tx_n is also the data input of two core_clk synchronizers, the playout
# FIFO's write side and the played-word counter's view, so it is referred to
# core_clk, as the top refers its reset pins, to give those inputs an arrival.
set_input_delay -clock core_clk 0.0 [get_ports rst_tx_n]

# CROSSINGS
# Every path between core_clk and a word clock crosses through Gray pointers,
# a synchronized level or a reset synchronizer. Each is bounded by one core_clk
# period, the shorter one, so a Gray count never has two changes in flight, and
# its hold check is dropped because the clocks are asynchronous.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks rx_wclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_wclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks core_clk] -to [get_clocks rx_wclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_wclk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks core_clk] -to [get_clocks tx_wclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_wclk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks tx_wclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tx_wclk] -to [get_clocks core_clk]
