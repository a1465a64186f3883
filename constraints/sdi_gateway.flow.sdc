# The flow times the functional constraints with scan_en and test_mode free,
# so the scan inputs of every register and the reset bypass are timed and
# repaired in the same run.
source constraints/sdi_gateway.func.sdc

unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# TEST CONTROLS
# Both pins are constants in every sign-off mode. test_mode holds through a
# whole test and scan_en changes only between scan loads, at scan_clk's 40 ns.
# Each is given the whole core_clk cycle from the mean arrival, since with the
# packet ports' 3.8 ns their trees across the 5 mm strip missed by up to
# 1.2 ns at the fs_clk and ring_clk registers and took the repair away from
# the functional paths.
set_input_delay {*}$core_outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
