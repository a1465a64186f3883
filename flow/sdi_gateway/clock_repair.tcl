source $::env(PROJECT_DIR)/flow/lib/clock_hang.tcl

# ORFS sources this file inside a procedure, so the values that the
# procedures below share are global.
global chains partitions insertion slow top_latest top_span core_pins root_net root_x root_y pad_cell top_pads west_insts east_insts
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
foreach corner $corners {
  if {$view_source ne "place"} {
    dict set insertion $corner [view_insertion $::env(PARTITION_VIEWS)/sdi_channel_$corner.lib core_clk $view_slew]
  } else {
    dict set insertion $corner {0.0 0.0}
  }
  puts $report [format "partition core_clk insertion at %-4s from its %s view: %.3f to %.3f ns" $corner $view_source \
    {*}[dict get $insertion $corner]]
}

# PARTITION TRUNK
# Each partition's core_clk pin gets its own chain of buffers from the root
# mux, along the strip and down to the pin. The chains are then padded at the
# root until every pin sees the clock when the middle of the partition's own
# insertion window lines up with the middle of the top's register arrivals.
# Should a chain need more time than that allows, the top's register tree is
# delayed at its root instead. Padding uses buffers only, so that trunk,
# register tree and partition scale alike between the corners.
set root_net [root_nets core_clk]
if {[llength $root_net] != 1} { error "core_clk has [llength $root_net] root muxes" }
lassign [location [driver_of $root_net]] root_x root_y
set trunk_cell sg13g2_buf_16
set pad_cell sg13g2_buf_4
set trunk_spacing 500.0
set tolerance 0.03

# The register tree is delayed no further than the specification's insertion
# limit allows. A trunk that is still late then stays a skew miss in the
# report.
set insertion_limit 5.1
set slow [lindex $corners 0]

foreach inst_name $partitions {
  [[$::block findInst $inst_name] findITerm core_clk] connect $root_net
}
estimate_parasitics -placement

set chains {}
foreach inst_name $partitions {
  set iterm [[$::block findInst $inst_name] findITerm core_clk]
  lassign [location $iterm] pin_x pin_y
  set trunk_y [expr {($root_y + $pin_y) / 2}]
  set length [expr {abs($root_y - $trunk_y) + abs($root_x - $pin_x) + abs($trunk_y - $pin_y)}]
  set stages [expr {max(1, int(ceil(($length - 10.0) / $trunk_spacing)))}]
  set step [expr {($length - 10.0) / $stages}]
  set load [get_pins $inst_name/core_clk]
  set name [string map {u_channel trunk} $inst_name]
  for {set k $stages} {$k >= 1} {incr k -1} {
    # Walk the path from the root: down to the trunk row, across, down to the pin.
    set d [expr {10.0 + ($k - 1) * $step}]
    set leg1 [expr {abs($root_y - $trunk_y)}]
    set leg2 [expr {abs($root_x - $pin_x)}]
    if {$d <= $leg1} {
      set x $root_x
      set y [expr {$root_y - $d}]
    } elseif {$d <= $leg1 + $leg2} {
      set x [expr {$root_x + ($pin_x > $root_x ? 1 : -1) * ($d - $leg1)}]
      set y $trunk_y
    } else {
      set x $pin_x
      set y [expr {$trunk_y - ($d - $leg1 - $leg2)}]
    }
    set head [buffer_ahead $trunk_cell $load $x $y ${name}_$k]
    set load [get_pins $head/A]
  }
  dict set chains $inst_name [list head $head pads 0 name $name stages $stages length $length]
  puts $report [format "%-11s trunk %7.1f um, %d stages of %s" $inst_name $length $stages $trunk_cell]
}

proc chain_pad {inst_name} {
  global chains root_x root_y pad_cell
  set chain [dict get $chains $inst_name]
  set pad [buffer_ahead $pad_cell [get_pins [dict get $chain head]/A] $root_x [expr {$root_y - 5.0}] \
    [dict get $chain name]_pad_[dict get $chain pads]]
  dict set chains $inst_name head $pad
  dict set chains $inst_name pads [expr {[dict get $chains $inst_name pads] + 1}]
}

set top_pads 0
proc top_pad {} {
  global root_net root_x root_y pad_cell top_pads chains
  set heads [lmap {inst_name chain} $chains { dict get $chain head }]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $heads} continue
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  incr top_pads
  return [buffer_ahead $pad_cell $loads $root_x [expr {$root_y - 5.0}] core_tree_pad_$top_pads]
}

set core_pins [register_clock_pins core_clk]
# The register tree's span is measured again only when asked, to save time
# while the chains are padded. Their pads load the root mux less than the
# chains' own first buffers, so the tree arrives up to 0.2 ns earlier by the
# end, which the figures after legalization show.
proc balance_state {{tree 1}} {
  global core_pins partitions insertion slow top_latest top_span
  estimate_parasitics -placement
  if {$tree || ![info exists top_span]} { set top_span [span $core_pins core_clk $slow] }
  lassign $top_span low mean high
  set top_latest $high
  lassign [dict get $insertion $slow] inner_min inner_max
  set target [expr {($low + $high) / 2 - ($inner_min + $inner_max) / 2}]
  set pins {}
  foreach inst_name $partitions { dict set pins $inst_name [arrival $inst_name/core_clk core_clk $slow] }
  return [list $target $pins]
}

# The last buffer of a padding run takes the size that brings its figure
# closest to the goal: the target, or the pin of the named partition.
proc best_size {inst_name figure goal} {
  set best ""
  foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
    replace_cell $inst_name $cell
    lassign [balance_state [expr {$figure eq "target"}]] target pins
    set value [expr {$figure eq "target" ? $target : [dict get $pins $figure]}]
    set error [expr {abs($value - $goal)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $cell] }
  }
  replace_cell $inst_name [lindex $best 1]
}

# The register tree waits for the latest chain, which gets no padding.
set last_top_pad ""
for {set round 0} {$round < 50} {incr round} {
  lassign [balance_state] target pins
  set latest [tcl::mathfunc::max {*}[dict values $pins]]
  puts [format "trunk round %d: target %.3f ns, pins %s" $round $target [lmap {name time} $pins { format %.3f $time }]]
  set needed [expr {$latest - $target}]
  if {$needed <= $tolerance || $needed > $insertion_limit - 0.1 - $top_latest} break
  set last_top_pad [top_pad]
}
if {$last_top_pad ne ""} { best_size $last_top_pad target $latest }

# Every other chain is padded up to the later of the target and the latest
# chain, so that all four pins see the same clock.
lassign [balance_state] target pins
set goal [expr {max($target, [tcl::mathfunc::max {*}[dict values $pins]])}]
foreach inst_name $partitions {
  for {set round 0} {$round < 50} {incr round} {
    lassign [balance_state 0] target pins
    if {[dict get $pins $inst_name] >= $goal - $tolerance} break
    chain_pad $inst_name
  }
  if {[dict get $chains $inst_name pads]} { best_size [dict get $chains $inst_name head] $inst_name $goal }
}
lassign [balance_state] target pins
puts [format "trunk balanced: target %.3f ns, goal %.3f ns, pins %s" $target $goal \
  [lmap {name time} $pins { format %.3f $time }]]

dict for {inst_name chain} $chains {
  puts $report [format "%-11s %d pads" $inst_name [dict get $chain pads]]
}
puts $report "register tree delayed by $top_pads pads"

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

# TEST CLOCK INPUTS OF THE FS_CLK AND RING_CLK ROOTS
# In shift scan_clk reaches the fs_clk and ring_clk trees through their root
# muxes. Taken straight from the scan_clk pin, their registers were clocked
# 1.5 ns ahead of the core_clk registers behind the trunk (run13), over the
# port skew limit and into shift hold. Each mux's test input joins the
# core_clk register tree where the tree's arrival plus the mux's own tree
# depth comes nearest the mean core_clk register arrival. Buffers left with
# no load on the old scan_clk net are removed.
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
# the views give them.
foreach corner $corners {
  lassign [span $core_pins core_clk $corner] low mean high
  lassign [dict get $insertion $corner] inner_min inner_max
  set all_low $low
  set all_high $high
  puts $report [format "core_clk %-4s top registers %6d: %.3f / %.3f / %.3f ns" $corner [llength $core_pins] $low $mean $high]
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
# repaired in a stage of its own.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
source $::env(PROJECT_DIR)/flow/lib/timing_summary.tcl
file delete $::env(REPORTS_DIR)/timing_summary.txt
timing_summary $::env(REPORTS_DIR)/timing_summary.txt cts
