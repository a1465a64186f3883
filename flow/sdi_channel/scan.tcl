source $::env(PROJECT_DIR)/flow/lib/scan.tcl

# Chains are stitched on the rough placement, so that the full global
# placement that follows places the scan nets and lockup latches too. Both
# word clock trees lie in the south band, so the core_clk serpentine returns
# there between them.
scan_stitch $::env(SCAN_CHAINS) $::env(RESULTS_DIR)/scan_chains.txt 1
