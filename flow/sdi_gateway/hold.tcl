source $::env(SCRIPTS_DIR)/load.tcl

# SHIFT PASS
# In shift scan_clk drives every tree through the three root muxes, so the
# paths between the core_clk trunk and the fs_clk and ring_clk trees keep a
# hold check that the flow constraints drop as asynchronous. This file runs
# again as sessions of its own with the shift constraints, ahead of the repair
# with the flow constraints, since one session holds one mode. Each corner
# gets a session of its own, because the shift SDC gives the word clock pins
# the trunk's arrival, which holds one corner's figure only.
if {[info exists ::env(HOLD_MODE)] && $::env(HOLD_MODE) eq "shift"} {
  set ::env(CORNERS) $::env(HOLD_CORNER)

  # The partition's shift view clocks its SDI registers through its core_clk
  # tree, as scan_clk does in silicon. The func view clocks them from the word
  # clock pins with no latency, and the repair then padded every SDI output
  # against a clock that arrives 3.3 ns later.
  set libraries [string toupper $::env(HOLD_CORNER)]_LIB_FILES
  set func_view $::env(PARTITION_VIEWS)/sdi_channel_$::env(HOLD_CORNER).lib
  set shift_view $::env(PARTITION_VIEWS)/sdi_channel_shift_$::env(HOLD_CORNER).lib
  set index [lsearch -exact $::env($libraries) $func_view]
  if {$index < 0 || ![file exists $shift_view]} {
    error "shift hold: no partition view $shift_view in place of $func_view"
  }
  set ::env($libraries) [lreplace $::env($libraries) $index $index $shift_view]
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$::env(HOLD_DB)
  set ::clock_tree_built 1
  source $::env(LAYER_PARASITICS_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement

  # The SDC measures the tree's arrivals, so it is read once the wires are
  # estimated.
  read_sdc $::env(PROJECT_DIR)/constraints/sdi_gateway.shift.sdc
  set ::env(HOLD_SLACK_MARGIN) $::env(SHIFT_HOLD_SLACK_MARGIN)
  report_worst_slack -min
  repair_timing_helper -hold
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  orfs_write_db $::env(RESULTS_DIR)/4_1_shift_hold.odb
  exit
}
foreach {corner db} {fast 4_1_cts.odb slow 4_1_shift_hold.odb} {
  exec env HOLD_MODE=shift HOLD_CORNER=$corner HOLD_DB=$db openroad -no_splash -no_init \
    -threads $::env(NUM_CORES) -exit $::env(PROJECT_DIR)/flow/sdi_gateway/hold.tcl >@ stdout 2>@ stderr
}

load_design 4_1_shift_hold.odb 4_cts.sdc
source $::env(PROJECT_DIR)/flow/lib/hold_report.tcl
source $::env(PROJECT_DIR)/flow/lib/timing_summary.tcl
set_dont_use $::env(DONT_USE_CELLS)

# A path into or out of a partition starts or ends on a pin of its timing
# model, which has no clock pin of its own name. Such paths are port paths of
# the top.
rename hold_path_class hold_path_class_of_cells
proc hold_path_class {path} {
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[$pin is_top_level_port]} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { return port }
  }
  return [hold_path_class_of_cells $path]
}

estimate_parasitics -placement
report_worst_slack -min

# HOLD REPAIR
# Both corners, with scan_en and test_mode free in the flow constraints, so
# that scan shifts within each tree are repaired as well as the functional
# paths.
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
timing_summary $::env(REPORTS_DIR)/timing_summary.txt hold

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc

set figures [hold_report $::env(REPORTS_DIR)/hold_buffers.rpt]
puts [format "hold buffers: %d cells, %.0f um2, %.2f%% of %.0f um2" [lindex $figures 0] [lindex $figures 1] \
  [expr {100.0 * [lindex $figures 1] / [lindex $figures 2]}] [lindex $figures 2]]
