# A picture of the global router's overflow over the placed cells and
# macros. The view needs the GUI, which runs offscreen.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]

# Every square of three gcells that holds an overflowing gcell is drawn as a
# placement blockage, in this session only, since the GUI draws blockages but
# not the report's markers.
set bins {}
set report [open $::env(REPORT)]
while {[gets $report line] >= 0} {
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\)} $line -> x y]} continue
  dict set bins [expr {int($x / 21.6)}],[expr {int($y / 21.6)}] 1
}
close $report
foreach bin [dict keys $bins] {
  lassign [split $bin ,] i j
  odb::dbBlockage_create $block [expr {round($i * 21.6 * $dbu)}] [expr {round($j * 21.6 * $dbu)}] \
    [expr {round(($i + 1) * 21.6 * $dbu)}] [expr {round(($j + 1) * 21.6 * $dbu)}]
}
puts "congestion: [dict size $bins] squares of 21.6 um overflow"

gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::set_display_controls {Instances/StdCells/*} visible false
  gui::set_display_controls {Blockages/*} visible true
  save_image -resolution [expr {$height / 1500.0}] $::env(OUT)
" false
