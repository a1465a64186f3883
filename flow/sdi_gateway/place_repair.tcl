# SETUP REPAIR
# The port registers stand fixed above their partition's pins, so the long
# wires of the strip lie on paths inside the top, between those registers and
# the shared units. Setup is repaired once on the placement, ahead of the tree,
# and the repair is legalized.
repair_timing -setup -skip_last_gasp

# REBUFFER CHAINS
source $::env(PROJECT_DIR)/flow/lib/rebuffer_chains.tcl
rebuffer_chains_remove {repair_timing -setup -skip_last_gasp}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
