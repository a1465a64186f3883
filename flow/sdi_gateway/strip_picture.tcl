# Pictures of the north strip in two halves, with the main units in colours of
# their own: deskew FIFOs, classifiers, register bank, arbiter, media time
# counter and ring node, and the port registers and pass-through stages.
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
  $commands
  save_image -area {0 $bottom [expr {$half + 20}] $top} -resolution 1.4 $::env(OUT)_west.png
  save_image -area {[expr {$half - 20}] $bottom $width $top} -resolution 1.4 $::env(OUT)_east.png
"
gui::show $show false
