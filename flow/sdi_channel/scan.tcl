source $::env(PROJECT_DIR)/flow/lib/scan.tcl

# Chains are stitched on the rough placement, so that the full global
# placement that follows places the scan nets and lockup latches too.
scan_stitch $::env(SCAN_CHAINS) $::env(RESULTS_DIR)/scan_chains.txt
