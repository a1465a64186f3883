# ANTENNAS
# Antennas are repaired on the clean global routes with diodes only and a
# ratio margin of 30%, so that the diodes are legalized before detailed
# routing. Jumpers are layer changes in the guides, which the detailed router
# need not keep: after the stock repair (243 nets jumpered, 115 diodes), 169
# nets broke the rule in the routed top (run13), and a repair of that many
# nets after detailed routing put 856 diodes into the routed strip and
# stalled the next detailed route (run12, run13). The stock repair
# (MAX_REPAIR_ANTENNAS_ITER_GRT) is off, since it takes no margin.
repair_antennas -iterations 5 -ratio_margin 30 -diode_only
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing

source $::env(PROJECT_DIR)/flow/lib/timing_summary.tcl
timing_summary $::env(REPORTS_DIR)/timing_summary.txt grt
