proc utilization_stop {message} {
  puts "utilization: cannot run: $message"
  exit 2
}

if {![file readable $::env(DB)]} { utilization_stop "no database $::env(DB)" }
read_db $::env(DB)
set block [ord::get_db_block]
set level $::env(LEVEL)
if {[$block getName] ne $level} { utilization_stop "$::env(DB) holds [$block getName], not $level" }
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# STANDARD CELLS
# Fill and decap (the kit's spacer cells), SRAMs and partitions are left out.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master isFiller]} continue
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { utilization_stop "[$inst getName] is not placed" }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set out [open $::env(RESULT) a]
proc row {figure value target ok} {
  puts $::out [format "%-12s %-28s %12s %16s  %s" $::level $figure $value $target [expr {$ok ? "ok" : "MISS"}]]
}

if {$level eq "sdi_channel"} {
  # PARTITION
  # The core less the SRAMs and the keep-out along each SRAM's pin edge.
  set halo $::env(SRAM_HALO)
  if {[llength $macros] != 5} { utilization_stop "[llength $macros] SRAMs, not 5" }
  set free [expr {[um [$core dx]] * [um [$core dy]]}]
  foreach sram $macros {
    set master [$sram getMaster]
    set free [expr {$free - [um [$master getWidth]] * ([um [$master getHeight]] + $halo)}]
  }
  set target $::env(PARTITION_TARGET)
  set value [expr {100.0 * $cell_area / $free}]
  row utilization [format %.1f%% $value] "at most $target%" [expr {$value <= $target}]
  puts [format "utilization: %.0f um2 of cells over %.0f um2 free" $cell_area $free]
} else {
  # TOP STRIP
  # The rows above the partitions, across the whole core.
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} { lappend partitions $inst }
  }
  if {[llength $partitions] != 4} { utilization_stop "[llength $partitions] partitions, not 4" }
  set partition_top [tcl::mathfunc::max {*}[lmap inst $partitions { [$inst getBBox] yMax }]]
  set strip_bottom ""
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y >= $partition_top && ($strip_bottom eq "" || $y < $strip_bottom)} { set strip_bottom $y }
  }
  if {$strip_bottom eq ""} { utilization_stop "no row above the partitions" }
  set strip [expr {[um [$core dx]] * [um [expr {[$core yMax] - $strip_bottom}]]}]
  set target $::env(TOP_TARGET)
  set value [expr {100.0 * $cell_area / $strip}]
  row "strip utilization" [format %.1f%% $value] "at most $target%" [expr {$value <= $target}]
  puts [format "utilization: %.0f um2 of cells over a strip of %.2f x %.2f um" $cell_area [um [$core dx]] \
    [um [expr {[$core yMax] - $strip_bottom}]]]

  # CHANNELS
  set limit $::env(CHANNEL_LIMIT)
  set ordered [lsort -integer -index 0 [lmap inst $partitions { list [[$inst getBBox] xMin] $inst }]]
  for {set i 1} {$i < 4} {incr i} {
    set west [lindex $ordered [expr {$i - 1}] 1]
    set east [lindex $ordered $i 1]
    set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    row "channel [$west getName] [$east getName]" [format "%.2f um" $width] "at most $limit um" \
      [expr {$width >= 0 && $width <= $limit}]
  }
}
close $out
