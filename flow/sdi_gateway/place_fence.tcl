source $::env(PROJECT_DIR)/flow/sdi_gateway/strip_plan.tcl
source $::env(PROJECT_DIR)/flow/lib/placement_kept.tcl
strip_fence
placement_kept_nets 1
# The fenced placement ends at its own overflow target (config.mk, PLACEMENT).
set ::env(GLOBAL_PLACEMENT_ARGS) [concat [env_var_or_empty GLOBAL_PLACEMENT_ARGS] -overflow $::env(GPL_FENCED_OVERFLOW)]
