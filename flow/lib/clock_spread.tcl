# Spread of one clock over its sinks at one corner, by sink class, by leaf and by gated branch, with the tree path of the earliest and latest sinks.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set clock_name [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "core_clk"}]
set suffix [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
  typ {typ_1p20V_25C typ_1p20V_25C}
} $corner]
define_corners $corner
read_liberty $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib
foreach macro $::env(MACROS) {
  read_liberty $::env(MACRO_LIBS)/${macro}_[lindex $suffix 1].lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted ones from a SPEF where given, else the flow's estimate from
# placement or from the global routes.
source $::env(PROJECT_DIR)/flow/lib/parasitics.tcl
set wires [expr {[info exists ::env(WIRES)] ? $::env(WIRES) : "placement"}]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires "extracted ([file tail $::env(SPEF)])"
} elseif {$wires eq "global_routing"} {
  if {![grt::have_routes]} { error "clock_spread: [file tail $::env(DB)] holds no global routes" }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
source $::env(PROJECT_DIR)/flow/lib/clock_hang.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 12}]

# TREE WALK
# The chain of cells from a clock pin back to the clock port: each entry is
# {instance master input_pin output_pin}. Buffers, clock gates and muxes are
# passed, the mux on its A0 input unless the clock only reaches A1.
proc spread_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {^sg13g2_(buf|clkbuf|dlygate)} { set input A }
      {lgcp} { set input CLK }
      {^sg13g2_mux2} { set input A0 }
      default { break }
    }
    lappend chain [list [$inst getName] $master $input [[$driver getMTerm] getName]]
    set net [[$inst findITerm $input] getNet]
  }
  return $chain
}

proc spread_class {inst_name master chain} {
  if {[string match RM_IHPSG13_* $master]} { return sram }
  if {[regexp {^sg13g2_dll} $master]} { set kind latch } else { set kind register }
  foreach link $chain {
    if {[string match *lgcp* [lindex $link 1]]} { return "gated_$kind" }
  }
  return $kind
}

proc spread_unit {name} {
  if {[regexp {^(u_[a-z0-9_]+)/} $name -> unit]} { return $unit }
  if {[regexp {^scan_lockup} $name]} { return scan_lockup }
  return top
}

proc spread_xy {iterm} {
  lassign [clock_pin_xy $iterm] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# SINKS
# Flops and lockup latches that the clock reaches, as the own skew check
# takes them, and every SRAM clock pin.
set sinks {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  if {![regexp {^sg13g2_(sdf|df|dll)} $master]} continue
  lappend sinks [list [[sta::sta_to_db_inst $inst] getName] [get_property $pin lib_pin_name] $master]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sinks [list [$inst getName] A_CLK [[$inst getMaster] getName]] }
}

set rows {}
foreach sink $sinks {
  lassign $sink inst_name pin_name master
  set full $inst_name/$pin_name
  if {[catch { clock_pin_arrival $full $clock_name } arrival]} continue
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set chain [spread_chain $iterm]
  set leaf [lindex $chain 0 0]
  lappend rows [dict create name $full arrival $arrival class [spread_class $inst_name $master $chain] \
    unit [spread_unit $inst_name] leaf $leaf depth [llength $chain] chain $chain xy [spread_xy $iterm]]
}
if {![llength $rows]} { error "clock_spread: $clock_name reaches no sink" }
set rows [lsort -real -command {apply {{a b} { expr {[dict get $a arrival] < [dict get $b arrival] ? -1 : 1} }}} $rows]
set times [lmap row $rows { dict get $row arrival }]
set low [lindex $times 0]
set high [lindex $times end]

# ENTRY
# The earliest arrival at a cell on the clock port's net, from which the own
# skew check counts a partition's insertion.
set entry ""
foreach iterm [[[$block findBTerm $clock_name] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set time [clock_pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $clock_name]
  if {$entry eq "" || $time < $entry} { set entry $time }
}

set out [open $::env(OUT) a]
puts $out "== $clock_name, $corner corner, wires: $wires, [file tail $::env(DB)]"
puts $out [format "%d sinks from %.3f to %.3f ns, spread %.3f ns (latest rising arrival with the late derate)" \
  [llength $rows] $low $high [expr {$high - $low}]]
puts $out [format "entry %.3f ns at the pin's first cells, so %.3f to %.3f ns from the pin" $entry \
  [expr {$low - $entry}] [expr {$high - $entry}]]
puts $out ""

proc spread_stats {values} {
  set n [llength $values]
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $n}]
  set p05 [lindex $sorted [expr {int(0.05 * ($n - 1))}]]
  set p95 [lindex $sorted [expr {int(0.95 * ($n - 1))}]]
  return [list $n [lindex $sorted 0] $p05 $mean $p95 [lindex $sorted end]]
}

proc spread_table {out title key rows} {
  set groups {}
  foreach row $rows { dict lappend groups [dict get $row $key] [dict get $row arrival] }
  puts $out [format "%-24s %6s %7s %7s %7s %7s %7s" $title sinks min p5 mean p95 max]
  foreach name [lsort [dict keys $groups]] {
    lassign [spread_stats [dict get $groups $name]] n min p05 mean p95 max
    puts $out [format "%-24s %6d %7.3f %7.3f %7.3f %7.3f %7.3f" $name $n $min $p05 $mean $p95 $max]
  }
  puts $out ""
}

# BY CLASS AND UNIT
spread_table $out "class" class $rows
spread_table $out "unit" unit $rows
spread_table $out "buffers from the pin" depth $rows

# HISTOGRAM
puts $out "arrival (ns)  sinks, 25 ps bins"
set bins {}
foreach time $times { dict incr bins [expr {int(floor($time / 0.025))}] }
foreach bin [lsort -integer [dict keys $bins]] {
  puts $out [format "%6.3f %6d  %s" [expr {$bin * 0.025}] [dict get $bins $bin] [string repeat # [expr {([dict get $bins $bin] + 24) / 25}]]]
}
puts $out ""

# BY GATED BRANCH
# Each clock gate with the arrival at its clock input and the spread of the
# sinks below it.
set gates {}
foreach row $rows {
  foreach link [dict get $row chain] {
    if {[string match *lgcp* [lindex $link 1]]} { dict lappend gates [lindex $link 0] [dict get $row arrival] }
  }
}
puts $out [format "%-44s %7s %6s %7s %7s %7s" "clock gate" "at CLK" sinks min max spread]
foreach gate [lsort [dict keys $gates]] {
  set values [dict get $gates $gate]
  lassign [spread_stats $values] n min p05 mean p95 max
  puts $out [format "%-44s %7.3f %6d %7.3f %7.3f %7.3f" $gate [clock_pin_arrival $gate/CLK $clock_name] $n $min $max [expr {$max - $min}]]
}
puts $out ""

# BY LEAF
# The buffer or gate that drives each sink, for the latest and earliest
# leaves: its sinks, their arrivals, the arrival at the leaf's input and the
# farthest sink from the leaf.
set leaves {}
foreach row $rows { dict lappend leaves [dict get $row leaf] $row }
set leaf_rows {}
foreach leaf [dict keys $leaves] {
  set members [dict get $leaves $leaf]
  set values [lmap row $members { dict get $row arrival }]
  set inst [$block findInst $leaf]
  set input [lindex [dict get [lindex $members 0] chain] 0 2]
  set at_input [clock_pin_arrival $leaf/$input $clock_name]
  lassign [spread_xy [$inst findITerm [lindex [dict get [lindex $members 0] chain] 0 3]]] lx ly
  set reach 0
  foreach row $members {
    lassign [dict get $row xy] x y
    set reach [expr {max($reach, abs($x - $lx) + abs($y - $ly))}]
  }
  set classes [lsort -unique [lmap row $members { dict get $row class }]]

  # The cell that drives the leaf, and how far the leaf stands from it.
  set parent [lindex [dict get [lindex $members 0] chain] 1]
  set parent_name "-"
  set parent_distance 0
  set parent_at 0
  if {$parent ne ""} {
    lassign $parent parent_name parent_master parent_input parent_output
    lassign [spread_xy [[$block findInst $parent_name] findITerm $parent_output]] px py
    lassign [spread_xy [$inst findITerm $input]] ix iy
    set parent_distance [expr {abs($px - $ix) + abs($py - $iy)}]
    set parent_at [clock_pin_arrival $parent_name/$parent_input $clock_name]
  }
  lappend leaf_rows [list $leaf [[$inst getMaster] getName] [llength $members] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $at_input $reach $lx $ly [join $classes ,] \
    [dict get [lindex $members 0] depth] $parent_name $parent_at $parent_distance]
}
set leaf_rows [lsort -real -index 4 $leaf_rows]
set format "%-44s %5s %7s %7s %7s %6s %12s %5s %-36s %7s %6s %s"
puts $out "[llength $leaf_rows] leaves (reach: farthest sink from the leaf; parent wire: from the driving cell to the leaf, in um)"
puts $out [format $format leaf sinks min max "at input" reach "at (um)" depth parent "at input" wire classes]
foreach {title picked} [list "latest leaves" [lrange [lreverse $leaf_rows] 0 [expr {3 * $count - 1}]] \
  "earliest leaves" [lrange $leaf_rows 0 [expr {2 * $count - 1}]]] {
  puts $out "-- $title"
  foreach leaf_row $picked {
    lassign $leaf_row leaf master n min max at_input reach lx ly classes depth parent parent_at parent_distance
    puts $out [format "%-44s %5d %7.3f %7.3f %7.3f %6.0f %5.0f,%-6.0f %5d %-36s %7.3f %6.0f %s" \
      $leaf $n $min $max $at_input $reach $lx $ly $depth $parent $parent_at $parent_distance $classes]
  }
}

# Every leaf, to a file of its own where one is named.
if {[info exists ::env(LEAVES)] && $::env(LEAVES) ne ""} {
  set all [open $::env(LEAVES) w]
  foreach leaf_row $leaf_rows {
    lassign $leaf_row leaf master n min max at_input reach lx ly classes depth parent parent_at parent_distance
    puts $all [format "%s %d %.3f %.3f %.3f %.0f %.0f %.0f %s %.3f %.0f %s" \
      $leaf $n $min $max $at_input $reach $lx $ly $parent $parent_at $parent_distance $classes]
  }
  close $all
}

# Leaves by the length of the wire from their parent, since a leaf far from
# its parent starts late.
set far [lsort -real -decreasing -index 13 $leaf_rows]
set long 0
foreach leaf_row $leaf_rows { if {[lindex $leaf_row 13] > 250} { incr long } }
puts $out "-- $long leaves stand over 250 um from their parent; the farthest:"
foreach leaf_row [lrange $far 0 [expr {$count - 1}]] {
  lassign $leaf_row leaf master n min max at_input reach lx ly classes depth parent parent_at parent_distance
  puts $out [format "%-44s %5d %7.3f %7.3f %7.3f %6.0f %5.0f,%-6.0f %5d %-36s %7.3f %6.0f %s" \
    $leaf $n $min $max $at_input $reach $lx $ly $depth $parent $parent_at $parent_distance $classes]
}
puts $out ""

# TREE PATHS
# For the earliest and latest sinks, the arrival at each cell's input along
# the path from the pin, and where that cell stands.
proc spread_path {out row clock_name} {
  lassign [dict get $row xy] x y
  puts $out [format "%s  %.3f ns  %s  at %.0f,%.0f" [dict get $row name] [dict get $row arrival] [dict get $row class] $x $y]
  set block [ord::get_db_block]
  foreach link [lreverse [dict get $row chain]] {
    lassign $link inst_name master input output
    set inst [$block findInst $inst_name]
    lassign [spread_xy [$inst findITerm $output]] cx cy
    set at [clock_pin_arrival $inst_name/$input $clock_name]
    set fanout [clock_loads [[$inst findITerm $output] getNet]]
    puts $out [format "    %7.3f  %-44s %-18s out fanout %2d  at %5.0f,%-6.0f" $at $inst_name $master $fanout $cx $cy]
  }
}
puts $out "-- latest sinks"
foreach row [lrange [lreverse $rows] 0 [expr {$count - 1}]] { spread_path $out $row $clock_name }
puts $out "-- earliest sinks"
foreach row [lrange $rows 0 [expr {$count - 1}]] { spread_path $out $row $clock_name }
puts $out ""
close $out
puts "clock spread: $clock_name $corner [llength $rows] sinks [format %.3f [expr {$high - $low}]] ns"
