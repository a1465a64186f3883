source $::env(PROJECT_DIR)/flow/lib/fence.tcl
source $::env(PROJECT_DIR)/flow/lib/waypoints.tcl

# PLACEMENT FENCES
puts "placement fences: [fence_release] removed"

# WAYPOINTS
puts "column waypoints: [waypoints_insert sg13g2_buf_4]"
