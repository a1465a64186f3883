source $::env(PROJECT_DIR)/flow/lib/timing_summary.tcl
timing_summary $::env(REPORTS_DIR)/timing_summary.txt grt
