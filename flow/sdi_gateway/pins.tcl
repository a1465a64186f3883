set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# PARTITION COLUMNS
set columns {}
set strip_bottom 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {^u_channel([0-3])$} [$inst getName] -> channel
  set box [$inst getBBox]
  dict set columns $channel [list [um [$box xMin]] [um [$box xMax]]]
  set strip_bottom [expr {max($strip_bottom, [um [$box yMax]])}]
}

# SOUTH PINS
# Every port that reaches a partition pin on the partition's south edge is
# placed on the die edge right below that pin, on the same layer and width, so
# the SerDes wires run straight in.
set south {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] > [[$inst getBBox] yMin] + 1} continue
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set x [expr {([um [$pin xMin]] + [um [$pin xMax]]) / 2}]
    set width [um [$pin dx]]
    # Long enough for the layer's minimum area on its own, a grid step
    # over, since a route may leave the pin by a via at once and add no
    # metal of the pin's layer to it.
    set length [expr {max(2 * $width, ceil([$layer getArea] / $width / 0.005) * 0.005 + 0.005)}]
    place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x 0] \
      -pin_size [list $width $length] -force_to_die_boundary
    lappend south [$bterm getName]
    break
  }
}
puts "pins: [llength $south] south pins below the partitions' own"

# NORTH PINS
# The packet engine's streams enter over the units that take them: pkt_rxa
# over classifier A, pkt_rxb over classifier B, and pkt_tx with the clocks,
# resets and test controls over the register bank in the middle, where the
# arbiter's merge stage meets them. The core_clk and fs_clk trees therefore
# start from the middle. Each channel's frequency word and scan chains leave
# above its partition.
source $::env(PROJECT_DIR)/flow/sdi_gateway/strip_plan.tcl
set plan [strip_plan]
set units [dict get $plan units]
set mid_pins {}
set groups {pkt_rxa {} pkt_rxb {}}
set channel_pins {0 {} 1 {} 2 {} 3 {}}
set fs_west {}
set fs_east {}
set ring_west {}
set ring_east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $south || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[regexp {^freq([0-3])_} $name -> channel]} {
    dict lappend channel_pins $channel $name
  } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction bit] && $bit >= 6} {
    dict lappend channel_pins [expr {($bit - 6) / 8}] $name
  } elseif {[regexp {^(pkt_rxa|pkt_rxb)_} $name -> group]} {
    dict lappend groups $group $name
  } elseif {[regexp {^fs_in} $name]} {
    lappend fs_west $name
  } elseif {[regexp {^fs_out} $name]} {
    lappend fs_east $name
  } elseif {[regexp {^ring_in_} $name]} {
    lappend ring_west $name
  } elseif {[regexp {^ring_out_} $name]} {
    lappend ring_east $name
  } else {
    lappend mid_pins $name
  }
}

foreach {group unit} {pkt_rxa classifier_a pkt_rxb classifier_b} {
  lassign [dict get $units $unit] x1 x2
  set_io_pin_constraint -region [format "top:%.2f-%.2f" $x1 $x2] -pin_names [dict get $groups $group]
}
lassign [dict get $units registers] x1 x2
set_io_pin_constraint -region [format "top:%.2f-%.2f" $x1 $x2] -pin_names $mid_pins
dict for {channel names} $channel_pins {
  lassign [dict get $columns $channel] x1 x2
  set_io_pin_constraint -region [format "top:%.2f-%.2f" $x1 $x2] -pin_names $names
}

# WEST AND EAST PINS
# The frame-store bus and the register ring cross the strip from west to east.
# The bus pins take the top of each edge, next to the north band that carries
# the bus, and the ring takes the rest of the strip's height. At the placer's
# spacing of two Metal3 tracks the 136 bus pins need about 115 um.
set bus_bottom [expr {$die_height - 125.0}]
set bus [format "%.2f-%.2f" $bus_bottom $die_height]
set ring [format "%.2f-%.2f" $strip_bottom $bus_bottom]
set_io_pin_constraint -region left:$bus -pin_names $fs_west
set_io_pin_constraint -region right:$bus -pin_names $fs_east
set_io_pin_constraint -region left:$ring -pin_names $ring_west
set_io_pin_constraint -region right:$ring -pin_names $ring_east
puts "pins: [llength $mid_pins] north mid-block, [llength [dict get $groups pkt_rxa]] over classifier A,\
 [llength [dict get $groups pkt_rxb]] over classifier B, [llength $fs_west] and [llength $fs_east] bus pins west and east"
