# CLOCK LAYERS
# Clock nets stay on Metal4 and Metal5, as the trunk and the trees were
# estimated.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# LAYER ADJUSTMENTS
# Only Metal3 and Metal5 run along the strip, and over 1,000 nets cross some
# points of it against 1,262 tracks on the two layers. The floorplan's
# adjustments (0.5 on Metal3, 0.15 on Metal5) left 104,000 gcells of
# overflow, so the horizontal layers keep nearly all their tracks.
# Metal2 keeps 30% of its tracks for wires and leaves the rest to the cells'
# pins, and Metal4 keeps all of its own. With half of Metal2 and 90% of Metal4,
# global routing ran the strip's vertical wires on Metal2 (83,052 of its
# demand against 56,410 on Metal4, run43's T1), and most of the violations
# that detailed routing left after its sixth pass were Metal2 shorts and
# spacing among the dense cells of the register bank and the TX arbiter
# (run42, run43). With these figures the vertical wires moved to Metal4
# (56,167 against 82,841), and the detailed route ended without violations
# in 1 h 10 min on seven threads, with 20 violations after its seventh pass and no
# single-worker pass longer than five minutes, against 1 h 46 min in run42
# and 1 h 34 min with the band and cell padding alone (run43, T4 and T3).
set_global_routing_layer_adjustment Metal2 0.7
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.1

# THE STRIP'S BOTTOM BAND
# Global routing packed the strip's horizontal wires into its bottom rows,
# next to the partition pins and the port registers: in run42's guides Metal3
# and Metal5 carried 15 to 17 nets a gcell (of 16 and 17 tracks) from the
# partitions' edge up to about 110 um above it, while Metal5 carried 0 to 5
# in the strip's middle, 120 to 300 um up. The detailed route then spent its
# single-worker passes on the two spots in that band where pins and cells are
# densest (runs/reports/run42_dr_hot_spots.txt). Metal3 and Metal5 give up a
# share of their capacity over the band's rows, so that the wires that only
# pass by it run higher in the strip.
set band_rows $::env(STRIP_ROUTE_BAND_ROWS)
set band_adjustment $::env(STRIP_ROUTE_BAND_ADJUSTMENT)
set band_block [ord::get_db_block]
set band_bottom 0
foreach inst [$band_block getInsts] {
  if {[[$inst getMaster] isBlock]} { set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}] }
}
if {!$band_bottom} { error "route.tcl: no partition found for the strip's bottom band" }
set band_core [$band_block getCoreArea]
set band_row_height [[[lindex [$band_block getRows] 0] getSite] getHeight]
set band_box [list [ord::dbu_to_microns [$band_core xMin]] [ord::dbu_to_microns $band_bottom] \
  [ord::dbu_to_microns [$band_core xMax]] [ord::dbu_to_microns [expr {$band_bottom + $band_rows * $band_row_height}]]]
foreach layer {Metal3 Metal5} {
  set_global_routing_region_adjustment $band_box -layer $layer -adjustment $band_adjustment
}
puts "route.tcl: Metal3 and Metal5 keep [expr {1 - $band_adjustment}] of their capacity over $band_box"

# INCREMENTAL ROUTES
# The flow's incremental routes after the first one do not take
# GLOBAL_ROUTE_ARGS, so they would stop on the overflow that the first route
# is allowed to hand on to the detailed router. They get -allow_congestion
# too.
if {[info commands ::global_route_of_flow] eq ""} {
  rename ::global_route ::global_route_of_flow
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} { lappend args -allow_congestion }
    ::global_route_of_flow {*}$args
  }
}

# PARTITION ANTENNAS
# The partition's abstract carries no antenna figures, so a long top wire
# into a partition gate, or out of a partition driver into one of ours, would
# pass check_antennas and still break the rule in the layout. Each partition
# input gets a diode right outside its pin, and each gate that a partition
# output drives gets one beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
set ::diodes 0
proc diode_at {block master net x y} {
  set inst [odb::dbInst_create $block $master partition_antenna_$::diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  dict set ::diode_targets $inst [list $x $y]
  incr ::diodes
}
set ::diode_targets [dict create]

foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} continue
  set edge [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {[$box yMin] > ([$edge yMin] + [$edge yMax]) / 2 ? [$edge yMax] : [$edge yMin] - $row}]
      diode_at $block $diode_master $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        diode_at $block $diode_master $net $x $y
      }
    }
  }
}
puts "partition antennas: $::diodes diodes"
global_connect
detailed_placement
check_placement -verbose

# How far the legalizer moved the diodes placed here from their pins and
# gates.
set far 0
set farthest 0.0
dict for {inst target} $::diode_targets {
  lassign [$inst getLocation] x y
  lassign $target x0 y0
  set moved [expr {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron])}]
  if {$moved > 20.0} { incr far }
  set farthest [expr {max($farthest, $moved)}]
}
puts [format "partition antennas: %d of the %d diodes placed here stand over 20 um from their pin or gate, the farthest %.1f um" \
  $far $::diodes $farthest]
