source $::env(PROJECT_DIR)/flow/lib/fence.tcl
source $::env(PROJECT_DIR)/flow/lib/waypoints.tcl
source $::env(PROJECT_DIR)/flow/lib/tie_merge.tcl

# PLACEMENT FENCES
puts "placement fences: [fence_release] removed"

# WAYPOINTS
puts "column waypoints: [waypoints_insert sg13g2_buf_4]"

# TIES
# One tie cell a tied pin took 65,268 um2 of run49's routed partition (8,993
# cells, 7,944 of them on RESET_B of registers without a reset) and put its
# utilization over the 53% target. Up to eight near pins now share one, the
# kit's fanout limit: on run49's resized placement the merge removed 6,004 of
# its 8,999 tie cells.
puts "tie merging: [tie_merge 8 15.12 40] tie cells removed"
