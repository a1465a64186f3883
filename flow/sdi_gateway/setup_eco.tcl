# SETUP ECO ON EXTRACTED WIRES
# The repair after global routing judges setup on estimated wires, and the
# routed top reads worse at sign-off by 0.4 to 0.85 ns on a few paths where
# small gates drive long strip wires. This stage sizes up cells on the paths
# that miss SETUP_ECO_MARGIN at the slow corner once the detailed route is
# extracted as the views and sign-off extract it. Only sizing is allowed, so
# every net keeps its extracted wire while the repair judges it; the resized
# cells alone are legalized, and only their nets are routed again.
#
# The stage runs in two sessions (SETUP_ECO_STEP), as the electrical ECO
# does, because the detailed router cannot read wires that extraction has
# rewritten: the first extracts, repairs and writes the new masters to
# 5_2_setup_eco.tcl; the second reads the routed database afresh, swaps the
# masters and routes.
set step $::env(SETUP_ECO_STEP)
set sizes_file $::env(RESULTS_DIR)/5_2_setup_eco.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
if {![grt::have_routes]} { error "the routed database holds no global routes" }
erase_non_stage_variables route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
lassign [sta::scenes] slow fast
if {![string match *slow* $slow] || ![string match *fast* $fast]} { error "the corners are [sta::scenes], not slow and fast" }

# The router's callbacks on the database need its incremental mode before
# any cell changes.
global_route -start_incremental

# FIND
if {$step eq "find"} {
  define_process_corner -ext_model_index 0 X
  foreach {corner scale} [list $slow 1.12 $fast 0.88] {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $scale -gndc_factor $scale
    set spef $::env(RESULTS_DIR)/5_2_setup_eco_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
  }
  set setup_before [sta::worst_slack -max]
  set hold_before [sta::worst_slack -min]
  report_checks -path_delay max -group_path_count 3 -format end > $::env(REPORTS_DIR)/setup_eco_before.rpt

  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  repair_timing -setup -sequence sizeup -setup_margin $::env(SETUP_ECO_MARGIN) -skip_last_gasp -verbose
  set sizes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} { error "setup eco: the repair added $name" }
    set master [[$inst getMaster] getName]
    if {[dict get $masters $name] ne $master} {
      lappend sizes [list $name $master]
      puts "setup eco: $name [dict get $masters $name] -> $master"
    }
  }
  puts [format "setup eco: worst setup slack %.3f -> %.3f ns at %s, worst hold slack %.3f -> %.3f ns at %s, %d cells sized up" \
    $setup_before [sta::worst_slack -max] $slow $hold_before [sta::worst_slack -min] $fast [llength $sizes]]
  report_checks -path_delay max -group_path_count 3 -format end > $::env(REPORTS_DIR)/setup_eco_after.rpt

  set channel [open $sizes_file w]
  puts $channel "# Written by flow/sdi_gateway/setup_eco.tcl (find): cells to size, as {instance master}."
  puts $channel [list set sizes $sizes]
  close $channel
  exit 0
}

# SIZE AND ROUTE
if {$step ne "apply"} { error "SETUP_ECO_STEP is $step, not find or apply" }
source $sizes_file
set db [ord::get_db]
set changed [dict create]
set moved {}
foreach size $sizes {
  lassign $size name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "setup eco: no instance $name" }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "setup eco: no master $master_name" }
  $inst swapMaster $master
  lappend moved $inst
}

# Only the resized cells move; every other cell is locked while they are
# legalized. Their pins move with the new master, so each of their nets,
# clock nets included, is routed again.
if {[llength $moved]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "setup eco: [llength $sizes] cells sized up, [dict size $changed] nets routed again"
global_route -end_incremental -allow_congestion

if {[dict size $changed]} {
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
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_setup_eco_drc.rpt {*}$arguments
  if {![design_is_routed]} { error "the setup eco left unrouted nets" }
}
orfs_write_db $::env(RESULTS_DIR)/5_2_setup_eco.odb
puts "setup eco: 5_2_setup_eco.odb written"
