# PLACEMENT FENCES
# An exclusive region for the cells of named units, so that the global placer
# keeps them inside and everything else outside. Cells that the flow adds
# later (repair, tree and hold buffers) join the region they are placed in,
# and the fences then only hold the units where the global placer put them.

proc fence_create {name boxes pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} continue
    $group addInst $inst
    incr count
  }
  if {!$count} { error "fence $name: no cell matches $pattern" }
  return $count
}

# Every cell outside a group whose origin lies in a region joins that region's
# group. Returns the number of cells that joined.
proc fence_adopt {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] { lappend boxes [list $box $group] }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach entry $boxes {
      lassign $entry box group
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  return $count
}

# Every legalization in the session adopts new cells first, so that a buffer
# that the resizer or the tree builder drops inside a fence may stay there. A
# repeater dropped over an SRAM may lie further from a free row than the
# legalizer's default reach, so the reach is widened to the partition's width.
proc fence_guard_placement {} {
  if {[info commands ::fence_detailed_placement] ne ""} return
  rename ::detailed_placement ::fence_detailed_placement
  proc ::detailed_placement {args} {
    puts "placement fences: [fence_adopt] new cells joined"
    if {"-max_displacement" ni $args} { lappend args -max_displacement {1300 800} }
    ::fence_detailed_placement {*}$args
  }
}
