# Nets that cross vertical cut lines of the strip, by the units that they
# join on either side. A net crosses a cut when its pins lie on both sides of
# it. Repair buffers carry no unit name and count as glue.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cuts $::env(CUTS)
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}] }
}

proc unit_of {inst} {
  if {[[$inst getMaster] isBlock]} { return [$inst getName] }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_link_deskew\.gen_link\[(\d)\]\.u_fifo/} $name -> link]} { return fifo$link }
  if {[regexp {^(u_[a-z_0-9.]+)/} $name -> unit]} { return $unit }
  if {[regexp {^(u_ring_node|u_link_deskew|u_rx_reset_sync)} $name -> unit]} { return $unit }
  return glue
}

# PINS OF EACH NET
# Pins below the strip (the partitions' south pins and the port buffer band)
# are left out, so that only wires along the strip count.
set crossing [dict create]
set signatures [dict create]
foreach cut $cuts { dict set crossing $cut 0 }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {[$box yMax] < $strip_bottom} continue
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [unit_of [$iterm getInst]]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMax] < $strip_bottom} continue
    regsub {\[.*} [$bterm getName] {} port
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] pin:$port]
  }
  if {[llength $pins] < 2} continue
  set pins [lsort -real -index 0 $pins]
  set west_end [lindex $pins 0 0]
  set east_end [lindex $pins end 0]
  foreach cut $cuts {
    if {$west_end >= $cut || $east_end <= $cut} continue
    dict incr crossing $cut
    set west {}
    set east {}
    foreach pin $pins {
      lassign $pin x unit
      if {$x < $cut} { lappend west $unit } else { lappend east $unit }
    }
    dict incr signatures "$cut [join [lsort -unique $west] ,] | [join [lsort -unique $east] ,]"
  }
}

# REPORT
set out [open $::env(OUT) w]
puts $out "nets crossing each cut (x in um)"
dict for {cut count} $crossing { puts $out [format "  %8.1f %6d" $cut $count] }
foreach cut $cuts {
  puts $out "\ncut at x $cut um: west units | east units"
  set rows {}
  dict for {key count} $signatures {
    if {[lindex $key 0] == $cut} { lappend rows [list $count [lrange $key 1 end]] }
  }
  foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 29] {
    puts $out [format "  %5d  %s" {*}$row]
  }
}
close $out
