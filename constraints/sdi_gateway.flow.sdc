# The flow times the functional constraints with scan_en and test_mode free,
# so the scan inputs of every register and the reset bypass are timed and
# repaired in the same run.
source constraints/sdi_gateway.func.sdc

unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# TEST CONTROLS
set_input_delay {*}$core_outside -max 3.8 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
