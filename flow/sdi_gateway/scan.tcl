source $::env(PROJECT_DIR)/flow/lib/scan.tcl
source $::env(PROJECT_DIR)/flow/lib/placement_kept.tcl
placement_kept_nets 0

# FENCES OFF
strip_converged $::env(GPL_WIRE_LIMIT)
strip_release

# The top's own registers form six chains, stitched on the global placement
# once its fences are released. The scan nets then take no part in global
# placement and pull no unit out of its fence. The lockup latches are
# legalized with every other cell, and the partitions' chains pass through in
# the RTL.
scan_stitch $::env(SCAN_CHAINS) $::env(RESULTS_DIR)/scan_chains.txt 0 1
