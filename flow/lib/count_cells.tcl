# Cell count of a synthesized netlist, without the buffers and ties that ABC
# and tie mapping add, which placement removes or replaces.
read_db $::env(DB)
set block [ord::get_db_block]

set counts [dict create logic 0 registers 0 clock_gates 0 buffers 0 ties 0 macros 0]
set area 0.0
set unit_cells [dict create]
set unit_registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match sg13g2_buf_* $name]} {
    dict incr counts buffers
    continue
  }
  if {[string match sg13g2_tie* $name]} {
    dict incr counts ties
    continue
  }
  dict incr counts logic
  regexp {^[^/.]+} [$inst getName] unit
  if {![string match u_* $unit]} { set unit top }
  dict incr unit_cells $unit
  if {[string match sg13g2_*df* $name]} {
    dict incr counts registers
    dict incr unit_registers $unit
  }
  if {[string match sg13g2_*lgcp* $name]} { dict incr counts clock_gates }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set out [open $::env(OUT) w]
dict for {key value} $counts { puts $out "$key $value" }
puts $out [format "logic_area_um2 %.0f" $area]
foreach unit [lsort [dict keys $unit_cells]] {
  set registers [expr {[dict exists $unit_registers $unit] ? [dict get $unit_registers $unit] : 0}]
  puts $out [format "unit %s %d cells %d registers" $unit [dict get $unit_cells $unit] $registers]
}
close $out
puts [format "cells: %d logic (%d registers, %d clock gates), %.0f um2, %d buffers and %d ties left out" \
  [dict get $counts logic] [dict get $counts registers] [dict get $counts clock_gates] $area \
  [dict get $counts buffers] [dict get $counts ties]]
