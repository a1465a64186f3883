source $::env(PROJECT_DIR)/flow/lib/scan.tcl

# The top's own registers form six chains, stitched on the rough placement so
# that the full global placement that follows places the scan nets and lockup
# latches too. The partitions' chains pass through in the RTL.
scan_stitch $::env(SCAN_CHAINS) $::env(RESULTS_DIR)/scan_chains.txt
