# A picture of the global router's overflow: the congestion report's markers
# over the placed cells. The view needs the GUI, which runs offscreen.
read_db $::env(DB)
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]

gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::load_drc $::env(REPORT)
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -resolution [expr {$height / 1500.0}] $::env(OUT)
" false
