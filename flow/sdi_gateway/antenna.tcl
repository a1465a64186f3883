# ANTENNA ROUNDS
# Antenna repair on the routed top, one round a session, each reading the
# database that the one before wrote, the first the electrical ECO's
# (ANTENNA_INPUT), so that the final stage redoes them whenever routing
# changes. Run in the route stage's own session after detailed routing, a
# round's detailed route stalled on one thread in a "guides tiles" round
# (run21, and the same layout again in the release run of b59a79f). Read from
# the saved database, the first round inserted 370 diodes in run23's layout
# and its detailed route ended clean in eight minutes, leaving 16 of 173
# antenna nets (run24). The Makefile runs up to ANTENNA_ROUNDS rounds, each
# under a time limit so that a stall fails the build instead of holding it.
# The round that leaves no antenna net, or the last, places the filler and
# writes the flow's 5_route.odb. A round that wrote a marker file after its
# detailed route ended in a Tcl error (invalid command name "0") that the same
# lines without the detailed route did not raise; the rounds write nothing
# but databases.
set round $::env(ANTENNA_ROUND)
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {$round == 1 ? $::env(ANTENNA_INPUT) : "5_4_antenna.odb"}] 5_1_grt.sdc
if {![grt::have_routes]} { error "the routed database holds no global routes" }
erase_non_stage_variables route
set_propagated_clock [all_clocks]

# The detailed router's arguments, as the flow's detail_route.tcl builds them.
set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append arguments " -verbose 1"
set arguments [concat [list -output_drc $::env(REPORTS_DIR)/5_4_antenna_drc.rpt] $arguments]

# The first round repairs with the stock margin. The later ones keep 30% in
# hand: on run24's layout such rounds took its 16 remaining nets, whose
# cumulative ratios had been 229 to 296 against 200, to one (25 diodes) and
# then to none (one diode).
set violations [check_antennas]
puts "antenna round $round: $violations nets break the rule before repair"
if {$violations > 0} {
  if {$round == 1} {
    repair_antennas
  } else {
    repair_antennas -ratio_margin 30 -iterations 3
  }
  detailed_route {*}$arguments
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/antenna_round_$round.log]
  puts "antenna round $round: $violations nets break the rule after repair"
}
if {![design_is_routed]} { error "antenna round $round left unrouted nets" }
orfs_write_db $::env(RESULTS_DIR)/5_4_antenna.odb
if {$violations == 0 || $round >= $::env(ANTENNA_ROUNDS)} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  puts "antenna round $round: 5_route.odb written, $violations antenna nets left"
}
