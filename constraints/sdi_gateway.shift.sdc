# CLOCKS
# scan_clk enters through the core_clk mux ahead of the trunk, so the
# partitions' core_clk pins take it balanced with our registers. The fs_clk
# and ring_clk muxes take it from the core_clk tree at the depth that levels
# their registers with ours. Inside each partition the word clock trees take
# it from core_clk too, and the partition's shift view clocks those registers
# from its core_clk pin, so the word clock ports carry no clock in this mode.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# TEST CONTROLS
# The root muxes pass scan_clk, the reset pins drive the registers directly
# and every scan register takes its scan input.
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

# SCAN PORTS
# Each side of the chip's test pins gets 16 ns of the 40 ns period: the
# partitions allow 20 ns outside their own pins, and 4 ns of that is the
# route between our pins and theirs.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set_input_delay {*}$scan_outside -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# NORTH, WEST AND EAST PORTS
# Shift keeps the functional budgets in ns, counted from scan_clk, which
# clocks the registers behind every one of these ports.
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
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_in_first}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_out_first}]

set_input_delay {*}$scan_outside -max 3.8 $packet_inputs
set_input_delay {*}$scan_outside -min 0.0 $packet_inputs
set_output_delay {*}$scan_outside -max 3.8 $packet_outputs
set_output_delay {*}$scan_outside -min 0.0 $packet_outputs
set_output_delay {*}$scan_outside -max 4.2 $frequency_outputs
set_output_delay {*}$scan_outside -min 0.0 $frequency_outputs
set_input_delay {*}$scan_outside -max 3.4 [get_ports {fs_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {fs_in[*]}]
set_output_delay {*}$scan_outside -max 3.4 [get_ports {fs_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {fs_out[*]}]
set_input_delay {*}$scan_outside -max 16.0 $ring_inputs
set_input_delay {*}$scan_outside -min 0.0 $ring_inputs
set_output_delay {*}$scan_outside -max 16.0 $ring_outputs
set_output_delay {*}$scan_outside -min 0.0 $ring_outputs

# SDI PORTS
# The SerDes side keeps its functional budgets in ns. In shift the registers
# behind these ports are clocked from the core_clk trunk through the
# partitions' word clock muxes, not from the word clock pins, so the budgets
# count from scan_clk's mean arrival as at the other ports. Counted from the
# clock's source instead, the windows stood 3.3 ns early against that
# arrival, and flat timing missed hold at the SDI inputs by 2.3 ns (run17).
foreach n {0 1 2 3} {
  set rx_ports [get_ports "sdi_rx${n}_data[*] sdi_rx${n}_valid"]
  set tx_ports [get_ports "sdi_tx${n}_data[*]"]
  set_input_delay {*}$scan_outside -max 5.4 $rx_ports
  set_input_delay {*}$scan_outside -min 0.0 $rx_ports
  set_output_delay {*}$scan_outside -max 5.4 $tx_ports
  set_output_delay {*}$scan_outside -min 0.0 $tx_ports
}

# RESETS
# In test mode the reset pins drive every register directly, and the tester
# changes them only against scan_clk. As at the scan ports, the tester has
# 16 ns outside our pins and the block 24 ns from them, less the setup
# uncertainty, which a path delay does not take. Our own registers have all
# of it. A path into a partition ends on its timing view, or in a flat run on
# its registers, so it is held to the block's share as a whole: 8 ns of it is
# our route to the partition pin and 16 ns the partition's own, which its
# shift constraints bound. Hold has no meaning for a pin that the tester holds
# through the whole shift.
set reset_ports [get_ports {rst_core_n rst_rx*_n rst_tx*_n rst_fs_n rst_ring_n}]
set_input_delay -clock scan_clk 0.0 $reset_ports
set_max_delay -ignore_clock_latency 22.8 -from $reset_ports
set_false_path -hold -from $reset_ports
