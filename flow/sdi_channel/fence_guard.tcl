source $::env(PROJECT_DIR)/flow/lib/fence.tcl
fence_guard_placement
