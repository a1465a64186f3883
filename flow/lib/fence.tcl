# PLACEMENT FENCES
# An exclusive region for the cells of named units, so that the global placer
# keeps them inside and everything else outside. The fences serve global
# placement only and are removed ahead of the first legalization, which then
# moves cells no further than to the nearest free site. Kept, they would need
# every buffer that the flow adds later placed by hand, and the legalizer
# fails on fences that share rows with keep-outs.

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

proc fence_release {} {
  set block [ord::get_db_block]
  set count 0
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    incr count
  }
  foreach region [$block getRegions] { odb::dbRegion_destroy $region }
  return $count
}
