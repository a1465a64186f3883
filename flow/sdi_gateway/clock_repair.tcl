source $::env(PROJECT_DIR)/flow/lib/clock_hang.tcl

# ORFS sources this file inside a procedure, so the values that the
# procedures below share are global.
global chains partitions insertion slow fast tolerance core_pins root_net root_x root_y pad_cell pad_step top_pads west_insts east_insts
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/clock_trunk.rpt w]

# ARRIVALS
# Rising clock arrival in ns at a pin, at one corner.
proc arrival {pin clock corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]} continue
    if {$name ne $clock || $scene ne $corner} continue
    set time [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  if {$latest eq ""} { error "arrival: $clock reaches $pin at no $corner arrival" }
  return $latest
}

proc span {pins clock corner} {
  set times [lmap pin $pins { arrival $pin $clock $corner }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[regexp {^sg13g2_(sdf|df|dll)} [get_property [$pin instance] ref_name]]} { lappend pins [get_full_name $pin] }
  }
  return $pins
}

proc location {iterm} {
  lassign [clock_pin_xy $iterm] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# The output nets of the root muxes of a clock, found from its port through
# any buffers ahead of them.
proc root_nets {port} {
  set found {}
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_mux2_* $master]} {
        lappend found [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend queue [[$inst findITerm X] getNet]
      } else {
        error "root_nets: $port reaches $master ahead of its mux"
      }
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "driver_of: [$net getName] has no driver"
}

# A buffer ahead of the given loads, returning its name, which the resizer
# makes unique.
proc buffer_ahead {cell loads x y name} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  return [get_full_name $inst]
}

set corners [sta::scenes]

# PARTITION INSERTION
# The partitions' own core_clk insertion is read from their timing views, as
# the min and max clock tree path of the core_clk pin at the slew that our
# trunk gives it. A view written from a placed partition has ideal clocks and
# no such path, and then counts as zero.
proc brace_end {text start} {
  set depth 0
  set length [string length $text]
  for {set i $start} {$i < $length} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $i } }
    }
  }
  error "brace_end: unbalanced group"
}

proc interpolate {index values slew} {
  if {[llength $values] == 1} { return [lindex $values 0] }
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc view_insertion {file pin slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found [dict create min 0.0 max 0.0]
  if {![regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)\\s*\\\{" $text group]} { error "view_insertion: no pin $pin in $file" }
  set start [expr {[lindex $group 1]}]
  set body [string range $text $start [brace_end $text $start]]
  foreach match [regexp -all -indices -inline {timing\s*\(\s*\)\s*\{} $body] {
    set open [lindex $match 1]
    set timing [string range $body $open [brace_end $body $open]]
    if {![regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path} $timing -> side]} continue
    if {![regexp {cell_rise\s*\([^)]*\)\s*\{([^\}]*)\}} $timing -> table]} continue
    regexp {values\s*\(\s*"([^"]*)"} $table -> values
    set values [split [string map {" " ""} $values] ,]
    set index {0}
    if {[regexp {index_1\s*\(\s*"([^"]*)"} $table -> index]} { set index [split [string map {" " ""} $index] ,] }
    dict set found $side [interpolate $index $values $slew]
  }
  return [list [dict get $found min] [dict get $found max]]
}

set partitions {}
foreach entry $::clock_unhooked {
  lassign $entry inst_name pin_name
  lappend partitions $inst_name
}
set partitions [lsort $partitions]
# Views written from a placed partition time its registers with ideal
# clocks, so their arcs already take the clock as it reaches the pin, and
# their clock tree paths only measure the unbuffered clock net. The
# allowance is then zero.
set view_source place
if {[file exists $::env(PARTITION_VIEWS)/source.txt]} {
  set source_file [open $::env(PARTITION_VIEWS)/source.txt]
  set view_source [string trim [read $source_file]]
  close $source_file
}
set view_slew 0.15

# The views' clock tree paths come out under flat timing's arrivals, which
# carry the constraints' late derate: run22's slow view gives 1.233 to
# 1.752 ns, flat timing on run27 1.370 to 1.915 ns from the pin. They are
# scaled by that derate here. What remains of the gap is the slew at the
# pin, which the pin drivers below keep small. PARTITION_CORE_INSERTION
# replaces the views with flat timing's own figures from the pin, one line
# of corner, earliest and latest sink, e.g. "slow 1.370 1.915 fast 0.638
# 0.941" for run22.
set late_derate 1.05
set given {}
if {[info exists ::env(PARTITION_CORE_INSERTION)]} {
  foreach {corner low high} $::env(PARTITION_CORE_INSERTION) { dict set given $corner [list $low $high] }
}
foreach corner $corners {
  if {[llength $given]} {
    if {![dict exists $given $corner]} { error "PARTITION_CORE_INSERTION gives no $corner corner" }
    dict set insertion $corner [dict get $given $corner]
    set origin "PARTITION_CORE_INSERTION"
  } elseif {$view_source ne "place"} {
    dict set insertion $corner [lmap time [view_insertion $::env(PARTITION_VIEWS)/sdi_channel_$corner.lib core_clk $view_slew] \
      { expr {$time * $late_derate} }]
    set origin "its $view_source view, derated"
  } else {
    dict set insertion $corner {0.0 0.0}
    set origin "its place view"
  }
  puts $report [format "partition core_clk insertion at %-4s from %s: %.3f to %.3f ns" $corner $origin \
    {*}[dict get $insertion $corner]]
}

# PARTITION TRUNK
# Each partition's core_clk pin gets its own chain from the root mux: a
# repeater every 500 um along the strip and down to the pin, and a driver
# just above the pin, so that every pin sees the same sharp edge. Pads go
# between the last repeater and the pin driver, one after another along the
# chain's own path, so that neither the root mux nor another chain sees
# them. The register tree is first delayed at its root until it waits for
# the latest chain. Then each chain is padded and sized until every pin
# arrives within 15 ps of the target at the slow corner and all pins lie
# within 30 ps of each other at the fast one. Every figure is read after
# legalization: run28 judged pads stacked beside the mux and lost 0.41 ns
# of balance once they were legalized.
set root_net [root_nets core_clk]
if {[llength $root_net] != 1} { error "core_clk has [llength $root_net] root muxes" }
lassign [location [driver_of $root_net]] root_x root_y
set trunk_cell sg13g2_buf_16
set driver_cell sg13g2_buf_16
set pad_cell sg13g2_buf_4
set trunk_spacing 500.0
set pad_step 8.0
set tolerance 0.03
set slow [lsearch -inline $corners *slow*]
set fast [lsearch -inline $corners *fast*]

# The register tree is delayed no further than the specification's insertion
# limit allows. A trunk that is still late then stays a skew miss in the
# report.
set insertion_limit 5.1

# The point at a distance in um along a path given by its corner points.
proc path_point {points distance} {
  lassign $points x0 y0
  foreach {x1 y1} [lrange $points 2 end] {
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$leg > 0 && $distance <= $leg} {
      return [list [expr {$x0 + ($x1 - $x0) * $distance / $leg}] [expr {$y0 + ($y1 - $y0) * $distance / $leg}]]
    }
    set distance [expr {$distance - $leg}]
    set x0 $x1
    set y0 $y1
  }
  return [list $x0 $y0]
}

foreach inst_name $partitions {
  [[$::block findInst $inst_name] findITerm core_clk] connect $root_net
}
estimate_parasitics -placement

set chains {}
foreach inst_name $partitions {
  lassign [location [[$::block findInst $inst_name] findITerm core_clk]] pin_x pin_y
  set trunk_y [expr {($root_y + $pin_y) / 2}]
  set path [list $root_x $root_y $root_x $trunk_y $pin_x $trunk_y $pin_x $pin_y]
  set length [expr {abs($root_y - $pin_y) + abs($root_x - $pin_x)}]
  set name [string map {u_channel trunk} $inst_name]
  set driver [buffer_ahead $driver_cell [get_pins $inst_name/core_clk] {*}[path_point $path [expr {$length - $pad_step}]] \
    ${name}_pin]
  set stages [expr {max(1, int(ceil(($length - 10.0) / $trunk_spacing)))}]
  set step [expr {($length - 10.0) / $stages}]
  set load [get_pins $driver/A]
  for {set k $stages} {$k >= 1} {incr k -1} {
    set head [buffer_ahead $trunk_cell $load {*}[path_point $path [expr {10.0 + ($k - 1) * $step}]] ${name}_$k]
    set load [get_pins $head/A]
    if {$k == $stages} { set repeater $head }
  }
  dict set chains $inst_name [dict create name $name path $path length $length driver $driver repeater $repeater \
    pads {} serial 0]
  puts $report [format "%-11s trunk %7.1f um, %d stages of %s" $inst_name $length $stages $trunk_cell]
}

# A pad ahead of the chain's newest pad, or of its pin driver, one step
# further up the path.
proc chain_pad {inst_name} {
  global chains pad_cell pad_step
  set chain [dict get $chains $inst_name]
  set pads [dict get $chain pads]
  set next [expr {[llength $pads] ? [lindex $pads end] : [dict get $chain driver]}]
  set distance [expr {[dict get $chain length] - $pad_step * ([llength $pads] + 2)}]
  set pad [buffer_ahead $pad_cell [get_pins $next/A] {*}[path_point [dict get $chain path] $distance] \
    [dict get $chain name]_pad_[dict get $chain serial]]
  dict set chains $inst_name serial [expr {[dict get $chain serial] + 1}]
  dict lappend chains $inst_name pads $pad
}

proc chain_unpad {inst_name} {
  global chains
  set pads [dict get $chains $inst_name pads]
  set pad [$::block findInst [lindex $pads end]]
  set in_net [[$pad findITerm A] getNet]
  set out_net [[$pad findITerm X] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out_net
  dict set chains $inst_name pads [lrange $pads 0 end-1]
  estimate_parasitics -placement
}

# Register tree pads stand in a row east of the mux.
set top_pads 0
proc top_pad {} {
  global root_net root_x root_y pad_cell top_pads chains partitions
  set heads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^trunk\d+_\d+$} [[$iterm getInst] getName]]} { lappend heads [[$iterm getInst] getName] }
  }
  if {[llength $heads] != [llength $partitions]} { error "top_pad: [llength $heads] chain heads on the root net" }
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $heads} continue
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  incr top_pads
  return [buffer_ahead $pad_cell $loads [expr {$root_x + 6.0 * $top_pads}] $root_y core_tree_pad_$top_pads]
}

set core_pins [register_clock_pins core_clk]

# Legalizes, then reads the pins at both corners and, when asked, the
# register tree's span and the target that it sets. A partition's sinks
# are centred on the top's registers when its pin arrives at the middle of
# the registers' span less the middle of its own insertion.
proc trunk_state {{tree 1} {state {}}} {
  global core_pins partitions insertion slow fast
  detailed_placement
  estimate_parasitics -placement
  foreach corner [list $slow $fast] {
    if {$tree} {
      lassign [span $core_pins core_clk $corner] low mean high
      lassign [dict get $insertion $corner] inner_min inner_max
      dict set state $corner top [list $low $high]
      dict set state $corner target [expr {($low + $high) / 2 - ($inner_min + $inner_max) / 2}]
    }
    foreach inst_name $partitions {
      dict set state $corner pins $inst_name [arrival $inst_name/core_clk core_clk $corner]
    }
  }
  return $state
}

proc latest_pin {state corner} {
  return [tcl::mathfunc::max {*}[dict values [dict get $state $corner pins]]]
}

# Each chain's error at both corners. At the fast corner every pin aims at
# the slow target scaled by the chains' own ratio of fast to slow arrival,
# so that the pins meet at one point at each corner.
proc chain_errors {state} {
  global partitions slow fast
  set target [dict get $state $slow target]
  set pins_slow [dict get $state $slow pins]
  set pins_fast [dict get $state $fast pins]
  set goal_fast [expr {$target * [tcl::mathop::+ {*}[dict values $pins_fast]] / [tcl::mathop::+ {*}[dict values $pins_slow]]}]
  set errors {}
  foreach inst_name $partitions {
    dict set errors $inst_name [list [expr {[dict get $pins_slow $inst_name] - $target}] \
      [expr {[dict get $pins_fast $inst_name] - $goal_fast}]]
  }
  return $errors
}

# Balanced: every pin within half the tolerance of the target at the slow
# corner, and all pins within the tolerance of each other at the fast one.
proc trunk_balanced {state} {
  global slow fast tolerance
  set target [dict get $state $slow target]
  foreach time [dict values [dict get $state $slow pins]] {
    if {abs($time - $target) > $tolerance / 2} { return 0 }
  }
  set pins [dict values [dict get $state $fast pins]]
  return [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins] <= $tolerance}]
}

proc chain_cost {error} {
  lassign $error slow_error fast_error
  return [expr {max(abs($slow_error), abs($fast_error))}]
}

proc trunk_line {label state} {
  global slow fast
  set line [format "%s: target %.3f ns," $label [dict get $state $slow target]]
  foreach corner [list $slow $fast] {
    set pins [dict values [dict get $state $corner pins]]
    append line [format " %s pins %s (%.3f)" $corner [lmap time $pins { format %.3f $time }] \
      [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
  }
  return $line
}

# TEST CLOCK INPUTS OF THE FS_CLK AND RING_CLK ROOTS
# In shift scan_clk reaches the fs_clk and ring_clk trees through their root
# muxes. Taken straight from the scan_clk pin, their registers were clocked
# 1.5 ns ahead of the core_clk registers behind the trunk (run13), over the
# port skew limit and into shift hold. Each mux's test input joins the
# core_clk register tree where the tree's arrival plus the mux's own tree
# depth comes nearest the mean core_clk register arrival. Buffers left with
# no load on the old scan_clk net are removed. The taps load the register
# tree, so they are placed before the trunk is balanced against it: placed
# after, they moved the top's registers 47 ps off the trunk's target. The
# register tree's own delay comes later at its root and moves every tap and
# the mean alike.
proc tree_nets_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set next [[$inst findITerm X] getNet]
      if {$next eq "NULL"} continue
      lappend queue $next
      if {![string match trunk* [$inst getName]]} { lappend found [list $next [$inst getName]/X] }
    }
  }
  return $found
}

proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [clock_loads $net] == 0 && [$net getBTerms] eq ""} {
    set driver [driver_of $net]
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} return
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set core_nets [tree_nets_below $root_net]
lassign [span $core_pins core_clk $slow] low core_mean high
foreach {mux clock} {u_fs_clk_mux.u_cell fs_clk u_ring_clk_mux.u_cell ring_clk} {
  lassign [span [register_clock_pins $clock] $clock $slow] low clock_mean high
  set depth [expr {$clock_mean - [arrival $mux/A0 $clock $slow]}]
  set target [expr {$core_mean - $depth}]
  set iterm [[$::block findInst $mux] findITerm A1]
  set old_net [$iterm getNet]
  $iterm disconnect
  if {[catch {clock_hang $mux A1 $core_nets $target near 0.1 8} hung]} {
    set hung [clock_hang $mux A1 $core_nets $target before 0.0 8]
  }
  lassign $hung net nearest tap_arrival reach
  remove_unloaded_buffers $old_net
  puts $report [format "%-22s A1 on %-36s beside %-36s %.3f ns, target %.3f ns (tree depth %.3f ns)" \
    $mux $net $nearest $tap_arrival $target $depth]
}
estimate_parasitics -placement

# REGISTER TREE DELAY
set state [trunk_state]
puts $report [trunk_line "trunk built" $state]
while {[latest_pin $state $slow] - [dict get $state $slow target] > $tolerance / 2} {
  if {[lindex [dict get $state $slow top] 1] + 0.2 > $insertion_limit} break
  set last_top_pad [top_pad]
  set state [trunk_state]
}

# The last register tree pad takes the size that leaves the target closest
# above the latest pin.
if {$top_pads} {
  set best ""
  foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
    replace_cell $last_top_pad $cell
    set trial [trunk_state]
    set lead [expr {[dict get $trial $slow target] - [latest_pin $trial $slow]}]
    set cost [expr {$lead >= -$tolerance / 2 ? $lead : 10.0 - $lead}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $cell] }
  }
  replace_cell $last_top_pad [lindex $best 1]
  set state [trunk_state]
}
puts $report [trunk_line "register tree delayed by $top_pads pads" $state]

# CHAIN PADS
# A pass gives every chain that is a pad or more from its target as many
# whole pads more or less. A pass that adds no pad
# sizes the cells instead: first the last repeater together with all pads
# of the chain, then the newest pad alone, and then moves the newest pad up
# the path. The repeater and the move give a chain with one pad or none a
# step finer than a pad. Each trial goes to every chain at
# once, since no chain sees another's cells. A chain that sizing leaves
# outside the tolerance gets one pad more or less in the next pass, and the
# last pass only sizes. The pin drivers keep their size, because the
# partition's own insertion depends on the slew at its pin.
proc resize {inst_name cell} {
  if {$cell ne "" && [[[$::block findInst $inst_name] getMaster] getName] ne $cell} { replace_cell $inst_name $cell }
}

# The newest pad can also move up the path towards the last repeater, by a
# fraction of the way, which drives more of the wire from the pad.
proc chain_sizes {inst_name repeater pads newest {fraction ""}} {
  global chains pad_step
  set chain [dict get $chains $inst_name]
  resize [dict get $chain repeater] $repeater
  set count [llength [dict get $chain pads]]
  foreach pad [dict get $chain pads] { resize $pad $pads }
  if {!$count} return
  set pad [lindex [dict get $chain pads] end]
  resize $pad $newest
  if {$fraction eq ""} return
  set near [expr {$pad_step * ($count + 1)}]
  lassign [location [[$::block findInst [dict get $chain repeater]] findITerm X]] x y
  set far [expr {abs($x - [lindex [dict get $chain path] end-1]) + abs($y - [lindex [dict get $chain path] end]) - 20.0}]
  set distance [expr {[dict get $chain length] - $near - $fraction * max(0.0, $far - $near)}]
  lassign [path_point [dict get $chain path] $distance] x y
  [$::block findInst $pad] setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
}

# Each trial is a size for the last repeater, one for every pad, one for
# the newest pad and the newest pad's place, where empty keeps what the
# chain had before the trials. Every chain keeps its best.
proc chain_restore {before} {
  dict for {cell place} $before {
    lassign $place master x y
    resize $cell $master
    [$::block findInst $cell] setLocation $x $y
  }
}

proc size_trials {trials state} {
  global chains
  set before {}
  dict for {inst_name chain} $chains {
    foreach cell [list [dict get $chain repeater] {*}[dict get $chain pads]] {
      set inst [$::block findInst $cell]
      dict set before $cell [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  set best {}
  foreach trial $trials {
    chain_restore $before
    dict for {inst_name chain} $chains { chain_sizes $inst_name {*}$trial }
    set measured [trunk_state 0 $state]
    puts [trunk_line "trunk trial $trial" $measured]
    dict for {inst_name error} [chain_errors $measured] {
      set cost [chain_cost $error]
      if {![dict exists $best $inst_name] || $cost < [lindex [dict get $best $inst_name] 0]} {
        dict set best $inst_name [list $cost $trial]
      }
    }
  }
  chain_restore $before
  dict for {inst_name choice} $best { chain_sizes $inst_name {*}[lindex $choice 1] }
  return $best
}

set pad_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set coarse_trials {}
foreach repeater {sg13g2_buf_8 sg13g2_buf_16} {
  foreach pad $pad_sizes { lappend coarse_trials [list $repeater $pad $pad] }
}
set fine_trials [list {"" "" ""}]
foreach pad $pad_sizes { lappend fine_trials [list "" "" $pad] }
set place_trials [list {"" "" ""}]
foreach fraction {0.2 0.4 0.6 0.8} { lappend place_trials [list "" "" "" $fraction] }

set pad_delay 0.13
set stubborn {}
set forced {}
set balanced 0
set passes 10
for {set pass 0} {$pass < $passes} {incr pass} {
  set errors [chain_errors $state]
  puts [trunk_line "trunk pass $pass" $state]
  if {[trunk_balanced $state]} {
    set balanced 1
    break
  }

  set before [dict get $state $slow pins]
  set added {}
  foreach inst_name $partitions {
    set slow_error [lindex [dict get $errors $inst_name] 0]
    if {$pass == $passes - 1} {
      set count 0
    } elseif {$inst_name in $stubborn} {
      set count [expr {$slow_error < 0 ? 1 : -1}]
    } elseif {$inst_name in $forced} {
      set count 0
    } else {
      set count [expr {int(floor(abs($slow_error) / $pad_delay + 0.1)) * ($slow_error < 0 ? 1 : -1)}]
    }
    set count [expr {max($count, -[llength [dict get $chains $inst_name pads]])}]
    for {set k 0} {$k < $count} {incr k} { chain_pad $inst_name }
    for {set k 0} {$k > $count} {incr k -1} { chain_unpad $inst_name }
    if {$count != 0} { dict set added $inst_name $count }
  }
  set forced $stubborn
  set stubborn {}
  if {[llength $added]} {
    set state [trunk_state 0 $state]
    set moved 0.0
    set total 0
    dict for {inst_name count} $added {
      set moved [expr {$moved + [dict get $state $slow pins $inst_name] - [dict get $before $inst_name]}]
      incr total $count
    }
    if {$total != 0 && $moved / $total > 0.02} { set pad_delay [expr {$moved / $total}] }
    continue
  }

  size_trials $coarse_trials $state
  size_trials $fine_trials $state
  set best [size_trials $place_trials $state]
  dict for {inst_name choice} $best {
    if {[lindex $choice 0] > $tolerance / 2} { lappend stubborn $inst_name }
  }
  set state [trunk_state 1 $state]
}
set balanced [trunk_balanced $state]
puts $report [trunk_line [expr {$balanced ? "trunk balanced" : "trunk NOT balanced"}] $state]
dict for {inst_name chain} $chains {
  puts $report [format "%-11s %d pads, pin driver %s" $inst_name [llength [dict get $chain pads]] \
    [[[$::block findInst [dict get $chain driver]] getMaster] getName]]
}

# FS_CLK GROUPS
# The east pass-through stage must never be clocked later than the west one,
# whose outputs it captures across a third of the die. The branch of the
# tree that serves only the west stage is padded until its earliest register
# is clocked after the latest east register at every corner.
proc stage_pins {side} {
  set pins {}
  set insts {}
  foreach pin [all_registers -clock fs_clk -clock_pins] {
    set name [get_full_name $pin]
    if {![regexp "^u_fs_pass\\.u_fs_stage_$side/" [string map {\\ {}} $name]]} continue
    lappend pins $name
    lappend insts [[sta::sta_to_db_inst [$pin instance]] getName]
  }
  if {[llength $pins] != 136} { error "fs_pass $side stage: [llength $pins] registers on fs_clk, not 136" }
  return [list $pins $insts]
}
lassign [stage_pins west] west_pins west_insts
lassign [stage_pins east] east_pins east_insts

# Sinks below a tree net, through buffers and inverters.
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? "X" : "Y"}]] getNet]
      if {$out ne "NULL"} { lappend sinks {*}[net_sinks $out] }
    } else {
      lappend sinks [$inst getName]
    }
  }
  return $sinks
}

# The highest nets whose sinks hold west registers and no east register.
proc west_branches {net} {
  global west_insts east_insts
  set sinks [net_sinks $net]
  set west 0
  set east 0
  foreach sink $sinks {
    if {$sink in $west_insts} { incr west }
    if {$sink in $east_insts} { incr east }
  }
  if {!$west} { return {} }
  if {!$east} { return [list $net] }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
    lappend found {*}[west_branches [[$inst findITerm X] getNet]]
  }
  return $found
}

set fs_pads 0
set fs_margin 0.03
for {set round 0} {$round < 20} {incr round} {
  estimate_parasitics -placement
  set late 0
  foreach corner $corners {
    lassign [span $west_pins fs_clk $corner] west_low
    lassign [span $east_pins fs_clk $corner] east_low east_mean east_high
    if {$east_high > $west_low - $fs_margin} { set late 1 }
  }
  if {!$late} break
  set branches {}
  foreach net [root_nets fs_clk] { lappend branches {*}[west_branches $net] }
  foreach net $branches {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    buffer_ahead $pad_cell $loads {*}[location [driver_of $net]] fs_west_pad_$fs_pads
    incr fs_pads
  }
}
puts $report "fs_clk west branch delayed by $fs_pads pads"

# CLOCK BUFFER FANOUT
# Clock buffers over the fanout limit get a level of buffers of their own
# (flow/lib/clock_fanout.tcl); ring_clk's root drove 32 in run13.
source $::env(PROJECT_DIR)/flow/lib/clock_fanout.tcl
clock_fanout_split 8 $report

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TREE FIGURES
# Insertion from the block pin and skew of core_clk at each corner, over the
# top's registers and every partition's registers and SRAM clock pins, as
# the views give them. Every sink must lie within 0.6 ns of every other, and
# the window for partition sinks keeps 50 ps of that in hand against the
# top's registers.
set skew_limit 0.6
set skew_margin 0.05
foreach corner $corners {
  lassign [span $core_pins core_clk $corner] low mean high
  lassign [dict get $insertion $corner] inner_min inner_max
  set all_low $low
  set all_high $high
  puts $report [format "core_clk %-4s top registers %6d: %.3f / %.3f / %.3f ns" $corner [llength $core_pins] $low $mean $high]
  puts $report [format "core_clk %-4s partition window: %.3f to %.3f ns" $corner \
    [expr {$high - $skew_limit + $skew_margin}] [expr {$low + $skew_limit - $skew_margin}]]
  foreach inst_name $partitions {
    set pin [arrival $inst_name/core_clk core_clk $corner]
    set all_low [expr {min($all_low, $pin + $inner_min)}]
    set all_high [expr {max($all_high, $pin + $inner_max)}]
    puts $report [format "core_clk %-4s %-11s pin %.3f ns, registers %.3f to %.3f ns" $corner $inst_name \
      $pin [expr {$pin + $inner_min}] [expr {$pin + $inner_max}]]
  }
  puts $report [format "core_clk %-4s hierarchy: insertion %.3f to %.3f ns, skew %.3f ns" $corner \
    $all_low $all_high [expr {$all_high - $all_low}]]
  foreach {group clock pins} [list "fs_clk west" fs_clk $west_pins "fs_clk east" fs_clk $east_pins \
    ring_clk ring_clk [register_clock_pins ring_clk]] {
    lassign [span $pins $clock $corner] low mean high
    puts $report [format "%-12s %-4s %4d registers: %.3f / %.3f / %.3f ns" $group $corner [llength $pins] $low $mean $high]
  }
}
close $report
puts [read [open $::env(REPORTS_DIR)/clock_trunk.rpt]]

# TREE-AWARE CONSTRAINTS
# Port budgets count from the mean arrival of each clock at our registers,
# which exists only now that the tree is built. The SDC is read again for that.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# SETUP REPAIR
# Both corners with propagated clocks, scan_en and test_mode free. Hold is
# repaired in a stage of its own. Rebuffer chains as after placement.
repair_timing_helper -setup
source $::env(PROJECT_DIR)/flow/lib/rebuffer_chains.tcl
rebuffer_chains_remove {repair_timing_helper -setup}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
source $::env(PROJECT_DIR)/flow/lib/timing_summary.tcl
file delete $::env(REPORTS_DIR)/timing_summary.txt
timing_summary $::env(REPORTS_DIR)/timing_summary.txt cts
