# Report script: what stands in rectangular windows of a placed or routed
# database. For each window it prints the cells that overlap it (fill and tap
# cells left out), the share of the window that they cover, the most common
# masters and name groups (the first level of hierarchy, or a flat name's
# stem), and the connected pins of hardened blocks whose x range lies inside.
# Used on the top's detailed route hot spots (run42).
#   DB=5_2_route.odb WINDOWS="A 2300 2470 2370 2510 B 3370 2535 3410 2565" \
#     openroad -no_splash -no_init -threads 1 -exit scripts/window_cells.tcl
if {![info exists ::env(DB)] || ![info exists ::env(WINDOWS)]} {
  puts stderr "window_cells: give DB and WINDOWS (name x0 y0 x1 y1 ..., um)"
  exit 2
}
if {[llength $::env(WINDOWS)] % 5 != 0} {
  puts stderr "window_cells: WINDOWS takes five fields a window"
  exit 2
}
read_db $::env(DB)
set block [ord::get_db_block]
proc um {v} { return [ord::dbu_to_microns $v] }
foreach {name x0 y0 x1 y1} $::env(WINDOWS) {
  set dx0 [ord::microns_to_dbu $x0]; set dy0 [ord::microns_to_dbu $y0]
  set dx1 [ord::microns_to_dbu $x1]; set dy1 [ord::microns_to_dbu $y1]
  set area 0.0; set n 0; set masters [dict create]; set groups [dict create]; set pins 0
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach it [$inst getITerms] {
        if {[$it getNet] eq "NULL"} continue
        set bb [$it getBBox]
        if {[$bb xMin] >= $dx0 && [$bb xMax] <= $dx1} { incr pins }
      }
      continue
    }
    if {[$b xMax] <= $dx0 || [$b xMin] >= $dx1 || [$b yMax] <= $dy0 || [$b yMin] >= $dy1} continue
    set m [$master getName]
    if {[string match *fill* $m] || [string match *tap* $m]} continue
    set ix0 [expr {max([$b xMin], $dx0)}]; set ix1 [expr {min([$b xMax], $dx1)}]
    set iy0 [expr {max([$b yMin], $dy0)}]; set iy1 [expr {min([$b yMax], $dy1)}]
    set area [expr {$area + [um [expr {$ix1 - $ix0}]] * [um [expr {$iy1 - $iy0}]]}]
    incr n
    dict incr masters $m
    set nm [$inst getName]
    if {[string first / $nm] >= 0} {
      set group [lindex [split $nm /] 0]
    } else {
      set group [string range [regsub {_?[0-9]+_?$} $nm {}] 0 14]
    }
    dict incr groups $group
  }
  set warea [expr {double($x1 - $x0) * ($y1 - $y0)}]
  if {$warea <= 0} { puts stderr "window_cells: window $name is empty"; exit 2 }
  puts "$name: window x $x0 to $x1, y $y0 to $y1 um: $n cells cover [format %.2f [expr {$area / $warea}]]"
  puts "$name masters: [lrange [lsort -stride 2 -index 1 -integer -decreasing $masters] 0 19]"
  puts "$name groups: [lrange [lsort -stride 2 -index 1 -integer -decreasing $groups] 0 19]"
  puts "$name: connected pins of hardened blocks with x inside the window: $pins"
}
