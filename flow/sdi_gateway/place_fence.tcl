source $::env(PROJECT_DIR)/flow/sdi_gateway/strip_plan.tcl
strip_fence
