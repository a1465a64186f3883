# Standard-cell occupancy of the top's strip, row by row from its bottom:
# for each row, the mean share of its length that cells cover, and how many
# of its windows of WINDOW um are more than 90% covered. Filler cells and the
# partitions are left out. A report, not a check.
#   DB=top.odb [BOTTOM=um] [ROWS=n] [WINDOW=um] openroad -exit strip_row_density.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window [expr {[info exists ::env(WINDOW)] ? double($::env(WINDOW)) : 100.0}]
set rows [expr {[info exists ::env(ROWS)] ? $::env(ROWS) : 34}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set windows [expr {int(ceil($die_width / $window))}]
# The strip's bottom is the lowest row above the partitions unless given.
if {[info exists ::env(BOTTOM)]} {
  set bottom $::env(BOTTOM)
} else {
  set top_of_blocks 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set top_of_blocks [expr {max($top_of_blocks, [[$inst getBBox] yMax] / double($dbu))}]
    }
  }
  set bottom $top_of_blocks
}
array set cover {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *fill* [$master getName]]} continue
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  if {$y0 < $bottom} continue
  set row [expr {int(($y0 - $bottom) / $row_height + 0.01)}]
  if {$row >= $rows} continue
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  for {set w [expr {int($x0 / $window)}]} {$w <= int($x1 / $window) && $w < $windows} {incr w} {
    set covered [expr {min($x1, ($w + 1) * $window) - max($x0, $w * $window)}]
    if {$covered > 0} {
      set key $row,$w
      if {![info exists cover($key)]} { set cover($key) 0.0 }
      set cover($key) [expr {$cover($key) + $covered}]
    }
  }
}
puts [format "strip rows from y = %.2f um, windows of %.0f um over %.2f um" $bottom $window $die_width]
puts "row  y (um)    mean  windows over 90%"
for {set row 0} {$row < $rows} {incr row} {
  set sum 0.0
  set full 0
  for {set w 0} {$w < $windows} {incr w} {
    if {[info exists cover($row,$w)]} {
      set share [expr {$cover($row,$w) / $window}]
      set sum [expr {$sum + $share}]
      if {$share > 0.9} { incr full }
    }
  }
  puts [format "%3d  %8.2f  %.2f  %d of %d" $row [expr {$bottom + $row * $row_height}] [expr {$sum / $windows}] $full $windows]
}
