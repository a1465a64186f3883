# ANTENNA ROUND
# One round of antenna repair on the routed top, in a session of its own that
# reads the detailed route's database, so that the final stage redoes it
# whenever routing changes. Run in the route stage's own session after
# detailed routing, the same round's detailed route stalled on one thread in a
# "guides tiles" round (run21, and the same layout again in the release run
# of b59a79f). Read from the saved database it inserted 370 diodes in run23's
# layout and its detailed route ended clean in eight minutes, leaving 16 of
# 173 antenna nets. The Makefile runs it under a time limit, so that a stall
# fails the build instead of holding it. The filler follows, as the flow's
# fill stage places it, and the result stands in for the flow's 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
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

if {[repair_antennas]} {
  detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/antenna_round.log
if {![design_is_routed]} { error "the antenna round left unrouted nets" }

filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
