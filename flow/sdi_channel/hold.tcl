source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source $::env(PROJECT_DIR)/flow/lib/clock_hang.tcl
source $::env(PROJECT_DIR)/flow/lib/hold_report.tcl
source $::env(PROJECT_DIR)/flow/lib/timing_summary.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -min

# SRAM INPUT PADDING
# Two delay cells ahead of every A_DIN and A_ADDR pin and one ahead of A_MEN,
# A_WEN and A_REN. At the slow corner the macro asks 1.05 ns of hold against a
# register clock-to-output of about 0.4 ns, and one cell misses by about 55 ps
# with the early derate. The input registers leave over 6 ns of setup slack.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell sg13g2_dlygate4sd3_1
set padded 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^A_(DIN|ADDR)\[} $pin]} {
      set cells 2
    } elseif {$pin in {A_MEN A_WEN A_REN}} {
      set cells 1
    } else {
      continue
    }
    lassign [clock_pin_xy $iterm] x y
    for {set i 0} {$i < $cells} {incr i} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$inst getName]/$pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_hold_$padded -net_name sram_hold_net_$padded
      incr padded
    }
  }
}
puts "SRAM padding: $padded delay cells"
detailed_placement
estimate_parasitics -placement
report_worst_slack -min

# HOLD REPAIR
# Both corners, with scan_en and test_mode free in the flow constraints, so
# that scan shifts and the paths between trees under scan_clk are repaired
# as well as the functional ones.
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

