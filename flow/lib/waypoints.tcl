# WAYPOINTS PAST THE SRAM COLUMN
# No vertical layer crosses an SRAM. A signal net whose pins all lie west of
# the column's east edge but on both sides of an SRAM would have to leave its
# own bounding box to get around, which the global router does not do. Each
# such net gets a buffer just east of the column, halfway along its height,
# which takes the east strip into both halves' bounding boxes.

proc waypoint_nets {} {
  set block [ord::get_db_block]
  set boxes {}
  set column_east 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend boxes [$inst getBBox]
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
  }
  set margin [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set points {}
    foreach iterm [$net getITerms] { lappend points [[$iterm getBBox] xMin] [[$iterm getBBox] yMin] }
    foreach bterm [$net getBTerms] { lappend points [[$bterm getBBox] xMin] [[$bterm getBBox] yMin] }
    if {[llength $points] < 4} continue
    set xs [lmap {x y} $points { set x }]
    set ys [lmap {x y} $points { set y }]
    if {[tcl::mathfunc::max {*}$xs] >= $column_east} continue
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    foreach box $boxes {
      if {$low < [$box yMin] + $margin && $high > [$box yMax] - $margin} {
        lappend found [list [$net getName] [expr {($low + $high) / 2}]]
        break
      }
    }
  }
  return [list $column_east $found]
}

proc waypoints_insert {buffer_cell} {
  lassign [waypoint_nets] column_east nets
  set x [expr {[ord::dbu_to_microns $column_east] + 20}]
  set count 0
  foreach entry $nets {
    lassign $entry name y
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] \
      -location [list $x [ord::dbu_to_microns $y]] -buffer_name column_waypoint_$count
    incr count
  }
  return $count
}
