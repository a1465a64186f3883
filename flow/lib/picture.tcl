# A picture of a placed or routed database: cells, macros and pins, with the
# supply grid and signal wiring hidden.
read_db $::env(DB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Shape Types/Pins/*" visible true

set block [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
save_image -resolution [expr {$height / 1500.0}] $::env(OUT)
