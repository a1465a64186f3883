# CLOCKS
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name fs_clk -period 7.518 [get_ports fs_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
foreach n {0 1 2 3} {
  create_clock -name rx_wclk$n -period 13.468 [get_ports rx_wclk$n]
  create_clock -name tx_wclk$n -period 13.466 [get_ports tx_wclk$n]
}

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.226 [get_clocks fs_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -setup 0.404 [get_clocks {rx_wclk* tx_wclk*}]
set_clock_uncertainty -hold 0.050 [all_clocks]

# TEST CONTROLS
# The root muxes pass core_clk, fs_clk and ring_clk, the reset synchronizers
# are in use and every scan register takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# PACKET ENGINE AND FREQUENCY WORDS
# Budgets count from the mean clock arrival at our registers, so they are set
# after the case analysis that decides which registers each clock reaches.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set packet_inputs [get_ports {
  pkt_tx_ready
  pkt_rxa_data[*] pkt_rxa_valid pkt_rxa_first pkt_rxa_last
  pkt_rxb_data[*] pkt_rxb_valid pkt_rxb_first pkt_rxb_last
}]
set packet_outputs [get_ports {
  pkt_tx_data[*] pkt_tx_valid pkt_tx_first pkt_tx_last pkt_tx_channel[*]
  pkt_rxa_ready pkt_rxb_ready
}]
set frequency_outputs [get_ports {freq*_word[*] freq*_valid}]

set_input_delay {*}$core_outside -max 3.8 $packet_inputs
set_input_delay {*}$core_outside -min 0.0 $packet_inputs
set_output_delay {*}$core_outside -max 3.8 $packet_outputs
set_output_delay {*}$core_outside -min 0.0 $packet_outputs
set_output_delay {*}$core_outside -max 4.2 $frequency_outputs
set_output_delay {*}$core_outside -min 0.0 $frequency_outputs

# SCAN PORTS
# Scan data carries nothing in this mode, but the scan input arcs of the
# registers are timed. The budget is that of the packet ports, which leaves
# the partitions' own 4.35 ns at their pins and 0.55 ns for the route between.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 3.8 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 3.8 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# FRAME STORE
set fs_outside [at_mean_arrival fs_clk]
set_input_delay {*}$fs_outside -max 3.4 [get_ports {fs_in[*]}]
set_input_delay {*}$fs_outside -min 0.0 [get_ports {fs_in[*]}]
set_output_delay {*}$fs_outside -max 3.4 [get_ports {fs_out[*]}]
set_output_delay {*}$fs_outside -min 0.0 [get_ports {fs_out[*]}]

# REGISTER RING
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_in_first}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_out_first}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# SDI PORTS
# The SerDes launches and captures with the word clock as it arrives at our
# pin, so these budgets count from the clock pin and our insertion counts.
foreach n {0 1 2 3} {
  set rx_ports [get_ports "sdi_rx${n}_data[*] sdi_rx${n}_valid"]
  set tx_ports [get_ports "sdi_tx${n}_data[*]"]
  set_input_delay -clock rx_wclk$n -max 5.4 $rx_ports
  set_input_delay -clock rx_wclk$n -min 0.0 $rx_ports
  set_output_delay -clock tx_wclk$n -max 5.4 $tx_ports
  set_output_delay -clock tx_wclk$n -min 0.0 $tx_ports
}

# RESETS
# Each reset pin asserts asynchronously into its synchronizers, at the top and
# in the partitions. The pin is referred to the clock it is synchronized into,
# and the bound keeps its net within one period of the fastest clock that
# samples it. Hold has no meaning for an asynchronous pin.
set core_reset_ports [get_ports {rst_core_n rst_rx*_n rst_tx*_n}]
set_input_delay -clock core_clk 0.0 $core_reset_ports
set_max_delay -ignore_clock_latency 8.695 -from $core_reset_ports
set_false_path -hold -from $core_reset_ports
set_input_delay -clock fs_clk 0.0 [get_ports rst_fs_n]
set_max_delay -ignore_clock_latency 7.518 -from [get_ports rst_fs_n]
set_false_path -hold -from [get_ports rst_fs_n]
set_input_delay -clock ring_clk 0.0 [get_ports rst_ring_n]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# RING NODE CROSSINGS
# Register accesses cross by a four-phase handshake whose data is held until
# the other side has seen the request, and core_rst_n enters ring_clk through
# a synchronizer. Each path is bounded by one core_clk period, the shorter one,
# so the held data has settled before its synchronized request is seen. Hold is
# dropped because the clocks are asynchronous.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# PARTITION CROSSINGS
# At the top core_clk reaches the partitions' word clock registers only
# through core_rst_n into their reset synchronizers. The other paths between
# core_clk and a word clock are scan data into and out of partition chains
# that start or end on a word clock tree, which carry nothing in this mode.
# Each direction is bounded by one core_clk period, the shorter one, and hold
# is dropped because the clocks are asynchronous.
set word_clocks [get_clocks {rx_wclk* tx_wclk*}]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks core_clk] -to $word_clocks
set_false_path -hold -from [get_clocks core_clk] -to $word_clocks
set_max_delay -ignore_clock_latency 8.695 -from $word_clocks -to [get_clocks core_clk]
set_false_path -hold -from $word_clocks -to [get_clocks core_clk]

# SCAN CHAIN CROSSINGS
# fs_clk crosses nothing in this mode. Its registers share chains with the
# core_clk registers, joined through a lockup latch, so the chain hops
# between the two trees are bounded by one fs_clk period, the shorter one.
# Hold is dropped because the clocks are asynchronous.
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks core_clk] -to [get_clocks fs_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fs_clk]
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks fs_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fs_clk] -to [get_clocks core_clk]
