source $::env(PROJECT_DIR)/flow/sdi_gateway/strip_plan.tcl
strip_keep_out [strip_plan]
