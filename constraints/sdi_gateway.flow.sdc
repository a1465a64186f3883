# The flow times the functional constraints with scan_en and test_mode free,
# so the scan inputs of every register and the reset bypass are timed and
# repaired in the same run.
source constraints/sdi_gateway.func.sdc

unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# TEST CLOCK ROOTS
# After the tree the fs_clk and ring_clk muxes take their test input from the
# core_clk tree. core_clk is kept out of their trees here, because in every
# test mode those trees run at scan_clk's 40 ns, and the ring logic would
# otherwise be repaired to core_clk's period.
set_disable_timing -from A1 -to X [get_cells {u_fs_clk_mux.u_cell u_ring_clk_mux.u_cell}]

# TEST CONTROLS
# Both pins are constants in every sign-off mode. test_mode holds through a
# whole test and scan_en changes only between scan loads, at scan_clk's 40 ns.
# Each is given the whole core_clk cycle from the mean arrival, since with the
# packet ports' 3.8 ns their trees across the 5 mm strip missed by up to
# 1.2 ns at the fs_clk and ring_clk registers and took the repair away from
# the functional paths.
set_input_delay {*}$core_outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
