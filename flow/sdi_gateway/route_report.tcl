# ANTENNAS
# Antennas are repaired on the clean global routes with diodes only, so that
# the diodes are legalized before detailed routing. After the stock repair
# (243 nets jumpered, 115 diodes) 169 nets broke the rule in the routed top
# (run13); with diodes only and a ratio margin of 30% (731 diodes) it was 154
# (run17), and 180 in run21 (989 diodes), since the detailed router lays out
# many long nets otherwise than their guides. A 70% margin placed about as
# many diodes (1,000) and left 173 (run23): the nets that break the rule after
# detailed routing are mostly not the ones that the guides show near it. The
# antenna stage after routing (antenna.tcl) repairs the rest.
#
# CLEAN ROUTES
# The flow's incremental routes after its own repairs may end with
# congestion, which they are allowed (route.tcl): in run37 and run38 they did
# after 39 buffers, although the first route had no overflow, and the
# antenna repair's own incremental routes then left no routes at all for
# the parasitics estimate (EST-0005). So the design is routed again from
# scratch with the first route's settings before the antenna repair and
# after it. Neither route is allowed congestion: one that ends with overflow
# stops the stage.
proc route_clean {label} {
  puts "route_report: global route from scratch, $label"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$label.rpt
}
route_clean before_antennas
repair_antennas -iterations 5 -ratio_margin 70 -diode_only
check_placement -verbose
route_clean after_antennas
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing

source $::env(PROJECT_DIR)/flow/lib/timing_summary.tcl
timing_summary $::env(REPORTS_DIR)/timing_summary.txt grt
