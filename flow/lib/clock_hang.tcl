# CLOCK PINS HUNG ON A BUILT TREE
# Clock pins that the tree builder must not see are taken off their net before
# the tree is built and joined afterwards to a net of the tree, chosen by its
# clock arrival and its distance.

proc clock_unhook {inst_name pin_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "clock_unhook: $inst_name/$pin_name is on no net" }
  $iterm disconnect
  lappend ::clock_unhooked [list $inst_name $pin_name [$net getName]]
}

# Nets of the tree below a port, through buffers only, so that gated and
# muxed branches are left out. Each entry is {net driver_pin}.
proc clock_tree_nets {port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set found [list [list $root $port]]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
      set out [$inst findITerm X]
      set next [$out getNet]
      if {$next eq "NULL"} continue
      lappend found [list $next [$inst getName]/X]
      lappend queue $next
    }
  }
  return $found
}

# The register that drives a pin, through any buffers between.
proc clock_data_register {iterm} {
  while 1 {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { error "clock_data_register: no driver for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return $inst }
    set iterm [$inst findITerm A]
  }
}

# The latest rising clock arrival at a pin in ns, over every corner and over
# the named clocks or all. Data arrivals at a clock pin (the test mode select
# of a root mux reaches every word clock register) are left out.
proc clock_pin_arrival {name {clocks ""}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    if {$clocks ne "" && $clock ni $clocks} continue
    set time [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  if {$latest eq ""} { error "clock_pin_arrival: no clock reaches $name" }
  return $latest
}

proc clock_pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pin of a net nearest to a point, as {distance_um pin_name}, leaving out
# pins that only a wire across an SRAM would reach. A new load there sees
# about that pin's arrival.
proc clock_net_nearest {net x y} {
  set best ""
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    lassign [clock_pin_xy $iterm] px py
    set d [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
    if {[clock_crosses_macro $x $y $px $py]} continue
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set d [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
    if {$best eq "" || $d < [lindex $best 0]} { set best [list $d [$bterm getName]] }
  }
  return $best
}

# Whether a wire from one point to another would have to cross a macro, seen
# as a vertical run at the more western of the two x positions. No vertical
# layer crosses the SRAMs.
proc clock_crosses_macro {x1 y1 x2 y2} {
  if {![info exists ::clock_macro_boxes]} {
    set ::clock_macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} { lappend ::clock_macro_boxes [$inst getBBox] }
    }
  }
  set margin [[ord::get_db_block] getDbUnitsPerMicron]
  set low [expr {min($y1, $y2)}]
  set high [expr {max($y1, $y2)}]
  set west [expr {min($x1, $x2)}]
  foreach box $::clock_macro_boxes {
    if {$west < [$box xMax] && $low < [$box yMax] - $margin && $high > [$box yMin] + $margin} { return 1 }
  }
  return 0
}

proc clock_loads {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

# Joins a pin to a tree net within reach that has room for one more load and
# is not named in exclude.
# With rule "before", the net is the latest one that arrives at least margin
# ahead of the target, among the nets within the smallest reach that holds
# one, or, with a window, within the smallest reach that holds one arriving
# no more than the window ahead of the target less margin (the latest found,
# if no reach holds such a net). With "near", it is the one that arrives
# closest to the target, searched further out until one comes within margin
# of it or the reach ends at 800 um. A net's arrival is taken at its pin
# nearest to the new load.
proc clock_hang {inst_name pin_name nets target rule margin max_fanout {exclude {}} {window ""}} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  lassign [clock_pin_xy $iterm] x y
  set best ""
  foreach reach {50 100 200 400 800 1600 3200} {
    if {$rule eq "near" && $reach > 800} break
    foreach entry $nets {
      lassign $entry net driver
      if {[clock_loads $net] >= $max_fanout || [$net getName] in $exclude} continue
      lassign [clock_net_nearest $net $x $y] distance nearest
      if {$distance eq "" || $distance > $reach} continue
      set arrival [clock_pin_arrival $nearest]
      if {$rule eq "before"} {
        if {$arrival > $target - $margin} continue
        set cost [expr {$target - $arrival}]
      } else {
        set cost [expr {abs($target - $arrival)}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $nearest $arrival $reach] }
    }
    if {$best ne "" && $rule eq "before" && ($window eq "" || [lindex $best 0] <= $margin + $window)} break
    if {$best ne "" && $rule eq "near" && [lindex $best 0] <= $margin} break
  }
  if {$best eq ""} { error "clock_hang: no tree net for $inst_name/$pin_name" }
  lassign $best cost net nearest arrival reach
  $iterm connect $net
  return [list [$net getName] $nearest $arrival $reach]
}
