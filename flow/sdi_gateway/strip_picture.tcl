# Pictures of the north strip in two halves, with the main units in colours of
# their own: deskew FIFOs, classifiers, register bank, arbiter, media time
# counter and ring node, and the port registers and pass-through stages. With
# ROUTED set the session takes the database that global routing starts from
# and routes it as the route stage does, so that the router's congestion map
# is drawn over the cells.
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set top [ord::dbu_to_microns [$die yMax]]
set bottom $top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set bottom [ord::dbu_to_microns [[$inst getBBox] yMax]] }
}
set bottom [expr {$bottom - 20}]

# The congestion map is filled only by a route made while the GUI runs.
set route ""
if {[info exists ::env(ROUTED)]} {
  source $::env(PROJECT_DIR)/flow/lib/tracks.tcl
  source $::env(PROJECT_DIR)/flow/lib/fastroute.tcl
  source $::env(PROJECT_DIR)/flow/sdi_gateway/route.tcl
  set route "global_route -allow_congestion\n  gui::set_heatmap Routing rebuild\n  gui::set_display_controls {Heat Maps/Routing Congestion} visible true"
}

# HIGHLIGHT GROUPS
# The GUI gives each of its eight highlight groups a colour of its own.
set groups {
  0 {u_link_deskew.gen_link*}
  1 {u_rx_classifier_a/* u_rx_classifier_b/*}
  2 {u_top_regs/*}
  3 {u_tx_arbiter/*}
  4 {u_media_time/* u_ring_node*}
  5 {u_port0/* u_port1/* u_port2/* u_port3/*}
  6 {u_fs_pass*}
}
set commands ""
dict for {group patterns} $groups {
  foreach pattern $patterns { append commands "select -type Inst -name {$pattern} -highlight $group\n" }
}

set half [expr {$width / 2}]
set show "
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  $route
  $commands
  save_image -area {0 $bottom [expr {$half + 20}] $top} -resolution 1.4 $::env(OUT)_west.png
  save_image -area {[expr {$half - 20}] $bottom $width $top} -resolution 1.4 $::env(OUT)_east.png
"
gui::show $show false
