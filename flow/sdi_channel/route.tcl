source $::env(PROJECT_DIR)/flow/sdi_channel/fence_guard.tcl

# CLOCK LAYERS
# Clock nets stay on Metal4 and Metal5, whose resistance is a quarter of the
# lower layers', as the tree was built for.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# CHANNEL MOUTHS
# Every wire into an SRAM channel leaves it to the east on Metal3 or Metal5,
# so Metal3 keeps more of its tracks there than elsewhere: over each fenced
# channel and 60 um beyond its mouth.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {![string match channel_* [$region getName]]} continue
  foreach box [$region getBoundaries] {
    set_global_routing_region_adjustment [list \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [expr {[ord::dbu_to_microns [$box xMax]] + 60}] [ord::dbu_to_microns [$box yMax]]] \
      -layer Metal3 -adjustment 0.2
  }
}
