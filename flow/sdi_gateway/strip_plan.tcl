source $::env(PROJECT_DIR)/flow/lib/fence.tcl

# UNIT ORDER ALONG THE STRIP
# The packet streams enter at the middle of the north edge, so the classifiers
# and the register bank, whose match registers feed both classifiers, stand
# in the middle in that order: classifier A, register bank, classifier B. Each
# link's deskew FIFO stands above its own partition, links 1 and 2 right
# beside the middle group and links 0 and 3 at the same place over their own
# partitions. Every unit takes the width that holds its cells at
# STRIP_FENCE_DENSITY over the strip's height below the north band.
proc strip_plan {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

  set partitions {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_channel([0-3])$} [$inst getName] -> channel]} {
      set box [$inst getBBox]
      dict set partitions $channel [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
      set partition_bottom [expr {double([$box yMin]) / $dbu}]
      set strip_bottom [expr {double([$box yMax]) / $dbu}]
    }
  }
  if {[dict size $partitions] != 4} { error "strip plan: [dict size $partitions] partitions, not 4" }
  set strip_top [expr {double([$core yMax]) / $dbu}]
  set band_bottom [expr {$strip_top - $::env(FS_BAND_ROWS) * $row_height}]
  set height [expr {$band_bottom - $strip_bottom}]
  set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

  set patterns [dict create \
    fifo0 {^u_link_deskew\.gen_link\\\[0\\\]\.u_fifo/} \
    fifo1 {^u_link_deskew\.gen_link\\\[1\\\]\.u_fifo/} \
    fifo2 {^u_link_deskew\.gen_link\\\[2\\\]\.u_fifo/} \
    fifo3 {^u_link_deskew\.gen_link\\\[3\\\]\.u_fifo/} \
    classifier_a {^u_rx_classifier_a/} \
    registers {^u_top_regs/} \
    classifier_b {^u_rx_classifier_b/}]
  set area [dict map {name pattern} $patterns { expr 0.0 }]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    dict for {name pattern} $patterns {
      if {[regexp $pattern [$inst getName]]} {
        dict set area $name [expr {[dict get $area $name] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  set width [dict map {name value} $area { expr {$value / $::env(STRIP_FENCE_DENSITY) / $height} }]

  set plan [dict create]
  set order {classifier_a registers classifier_b}
  set middle_width [tcl::mathop::+ {*}[lmap name $order { dict get $width $name }]]
  set x [expr {$middle - $middle_width / 2}]
  foreach name $order {
    dict set plan $name [list $x [expr {$x + [dict get $width $name]}]]
    set x [expr {$x + [dict get $width $name]}]
  }
  set west [lindex [dict get $plan classifier_a] 0]
  set east [lindex [dict get $plan classifier_b] 1]
  dict set plan fifo1 [list [expr {$west - [dict get $width fifo1]}] $west]
  dict set plan fifo2 [list $east [expr {$east + [dict get $width fifo2]}]]
  foreach {far near} {0 1 3 2} {
    set shift [expr {[lindex [dict get $partitions $far] 0] - [lindex [dict get $partitions $near] 0]}]
    lassign [dict get $plan fifo$near] x1 x2
    set x1 [expr {$x1 + $shift}]
    dict set plan fifo$far [list $x1 [expr {$x1 + [dict get $width fifo$far]}]]
  }
  for {set channel 0} {$channel < 4} {incr channel} {
    lassign [dict get $plan fifo$channel] x1 x2
    lassign [dict get $partitions $channel] left right
    if {$x1 < $left || $x2 > $right} {
      error [format "strip plan: FIFO %d at x %.1f to %.1f is not above its partition (%.1f to %.1f)" $channel $x1 $x2 $left $right]
    }
  }

  return [dict create units $plan patterns $patterns partition_bottom $partition_bottom \
    strip_bottom $strip_bottom band_bottom $band_bottom strip_top $strip_top]
}

# FENCES FOR GLOBAL PLACEMENT
# Only the deskew FIFOs are fenced. The placer keeps every fence's area from
# the cells outside it: with the middle units fenced as well, the deskew group
# logic and the ring node found room only over the partitions' outer halves,
# and the wire length grew by a fifth (run31, run32). The middle units are
# drawn to their places by the pins above them (pins.tcl). The placer also
# counts every soft blockage against every fence (GPL-0305, run04), so the
# channels and the north band are kept free by taking their rows away for the
# length of global placement. strip_release puts them back, so that the tree,
# repair and hold buffers can still be legalized there.
proc strip_fence {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  set plan [strip_plan]
  strip_keep_out $plan
  # The fences start FIFO_FENCE_LIFT_ROWS rows above the strip's bottom,
  # over the port registers' rows (config.mk, PLACEMENT).
  set fence_bottom [expr {[dict get $plan strip_bottom] + $::env(FIFO_FENCE_LIFT_ROWS) * $row_height}]
  dict for {name span} [dict get $plan units] {
    if {![string match fifo* $name]} continue
    lassign $span x1 x2
    set box [list $x1 $fence_bottom $x2 [dict get $plan band_bottom]]
    set count [fence_create $name [list $box] [dict get $plan patterns $name]]
    [$block findRegion $name] setRegionType INCLUSIVE
    puts [format "strip: %s, %d cells, x %.1f to %.1f" $name $count $x1 $x2]
  }
}

proc strip_keep_out {plan} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set partition_bottom [expr {round([dict get $plan partition_bottom] * $dbu)}]
  set strip_bottom [expr {round([dict get $plan strip_bottom] * $dbu)}]
  set band_bottom [expr {round([dict get $plan band_bottom] * $dbu)}]
  set ::strip_rows_taken {}
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {($y >= $partition_bottom && $y < $strip_bottom) || $y >= $band_bottom} {
      lappend ::strip_rows_taken [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
        [$row getDirection] [$row getSiteCount] [$row getSpacing]]
      odb::dbRow_destroy $row
    }
  }
  puts "strip: [llength $::strip_rows_taken] rows of the channels and the north band taken away"
}

proc strip_release {} {
  set block [ord::get_db_block]
  puts "strip: [fence_release] fences released"
  foreach row $::strip_rows_taken { odb::dbRow_create $block {*}$row }
  puts "strip: [llength $::strip_rows_taken] rows put back"
  set ::strip_rows_taken {}
}

# CONVERGENCE
# The half-perimeter wire length of the global placement, over every net's
# instance pins and ports. A placement that diverged has several times the
# length of one that converged (config.mk, PLACEMENT) and stops the flow
# here rather than in the resizer or the detailed placer.
proc strip_converged {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set total [expr {$total + [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  }
  set total [expr {$total / $dbu}]
  puts [format "strip: global placement wire length %.0f um (limit %.0f um)" $total $limit]
  if {$total > $limit} {
    error [format "strip: global placement diverged: %.0f um of wire against at most %.0f um" $total $limit]
  }
}
