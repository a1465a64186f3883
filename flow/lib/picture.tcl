# A picture of a placed or routed database: cells, macros, keep-outs and pins,
# without the supply grid and signal wiring. The view needs the GUI, which
# runs offscreen for the length of the script below.
read_db $::env(DB)
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]

gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Shape Types/Pins} visible true
  gui::set_display_controls {Misc/Instances/Names} visible true
  gui::set_display_controls {Misc/Instances/Blockages} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -resolution [expr {$height / 1500.0}] $::env(OUT)
" false
