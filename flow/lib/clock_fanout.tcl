# CLOCK BUFFER FANOUT
# The tree builder can leave a tree's root buffer driving more clock buffers
# than the kit's fanout limit of 8 where a clock's sinks lie close together
# (run13: ring_clk's root buffer drove 32 leaf buffers). Each clock buffer
# (clkbuf_*) whose output has more loads than the limit gets a level of
# buffers of the same cell between it and its loads: the loads are split by
# halves along the longer side of their box until each group fits the limit,
# and each group is driven by a new buffer at its centre (insert_buffer).
# A detailed placement must follow.
proc clock_fanout_groups {items limit} {
  # items: list of {x y iterm}
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_fanout_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [clock_fanout_groups [lrange $sorted $half end] $limit]]
}

proc clock_fanout_split {limit report} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_} [$inst getName]]} continue
    set out [$inst findITerm X]
    if {$out eq "NULL"} continue
    set net [$out getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [clock_pin_xy $iterm] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $limit} continue
    set master [$inst getMaster]
    set dbu [$block getDbUnitsPerMicron]
    set groups [clock_fanout_groups $loads $limit]
    set count 0
    foreach group $groups {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item x y iterm
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        incr sum_x $x
        incr sum_y $y
      }
      set n [llength $group]
      set name [$inst getName]_fan$count
      insert_buffer -buffer_cell [$master getName] -load_pins $pins \
        -location [list [expr {double($sum_x) / $n / $dbu}] [expr {double($sum_y) / $n / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      incr count
      incr added
    }
    puts $report [format "%s drove %d loads: %d buffers of %s added, each with %s loads" [$inst getName] \
      [llength $loads] $count [$master getName] [join [lmap group $groups { llength $group }] ,]]
  }
  puts $report "$added clock buffers added under the fanout limit of $limit"
  return $added
}
