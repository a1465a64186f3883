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
    place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x 0] \
      -pin_size [list $width [expr {2 * $width}]] -force_to_die_boundary
    lappend south [$bterm getName]
    break
  }
}
puts "pins: [llength $south] south pins below the partitions' own"

# NORTH PINS
# The packet engine's streams, the clocks, resets and test controls enter
# mid-block, so the core_clk and fs_clk trees start from the middle. Each
# channel's frequency word and scan chains leave above its partition.
set middle [expr {$die_width / 2}]
set mid_pins {}
set channel_pins {0 {} 1 {} 2 {} 3 {}}
set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $south || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[regexp {^freq([0-3])_} $name -> channel]} {
    dict lappend channel_pins $channel $name
  } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction bit] && $bit >= 6} {
    dict lappend channel_pins [expr {($bit - 6) / 8}] $name
  } elseif {[regexp {^(fs_in|ring_in_)} $name]} {
    lappend west_pins $name
  } elseif {[regexp {^(fs_out|ring_out_)} $name]} {
    lappend east_pins $name
  } else {
    lappend mid_pins $name
  }
}

set half_width 450.0
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$middle - $half_width}] [expr {$middle + $half_width}]] \
  -pin_names $mid_pins
dict for {channel names} $channel_pins {
  lassign [dict get $columns $channel] x1 x2
  set_io_pin_constraint -region [format "top:%.2f-%.2f" $x1 $x2] -pin_names $names
}

# WEST AND EAST PINS
# The frame-store bus and the register ring cross the strip from west to east.
set strip [format "%.2f-%.2f" $strip_bottom $die_height]
set_io_pin_constraint -region left:$strip -pin_names $west_pins
set_io_pin_constraint -region right:$strip -pin_names $east_pins
puts "pins: [llength $mid_pins] north mid-block, [llength $west_pins] west, [llength $east_pins] east"
