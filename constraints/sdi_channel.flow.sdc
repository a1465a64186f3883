# The flow times the functional constraints with scan_en and test_mode free.
# core_clk then also reaches the word clock trees through their root muxes and
# the scan inputs of every register, so one run repairs the shift paths too.
source constraints/sdi_channel.func.sdc

unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from A1 -to X $word_clock_roots

# TEST CONTROLS
# The tester settles scan_en and test_mode a whole scan_clk cycle ahead of a
# capture, so their nets need only reach every register within one core_clk
# period.
set_input_delay {*}$core_outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
