# REGISTERS ON BRANCH NETS
# The tree builder leaves a few register clock pins on nets that also drive
# clock buffers, hundreds of microns from their driver, where their slew
# passes the clock slew limit (one such pin failed sign-off's clock slew in
# run11), and a lockup latch's gate pin failed it in run16. Each register
# or lockup latch clock pin on a branch net, or on a leaf net of a clock
# buffer, farther than BRANCH_REACH um from its driver joins the nearest leaf net that still has room under the fanout
# limit of 8. Macro clock pins and the root muxes' test inputs stay where
# clock_repair.tcl hung them. Needs clock_hang.tcl.
proc branch_drives_buffers {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm X] getNet]
    if {$out ne "NULL" && [llength [$out getITerms]] > 1} { return 1 }
  }
  return 0
}

proc branch_net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [clock_pin_xy $iterm] }
  }
  return ""
}

# The tree a clock net belongs to, from the tree builder's names: the gated
# branches' tree (core_clk) and the register tree (core_clk_regs) differ in
# depth, so a pin moves only within its own tree.
proc branch_tree {net} {
  return [regsub {^clknet_.*leaf_([0-9]+_)?} [$net getName] ""]
}

proc branch_pins_move {clock reach report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  set branches {}
  foreach entry [clock_tree_nets $clock] {
    lassign $entry net driver
    if {[branch_drives_buffers $net]} { lappend branches $net } else { lappend leaves $net }
  }
  if {![llength $leaves]} { error "branch_pins_move: $clock has no leaf nets" }
  set moved 0
  foreach net [concat $branches $leaves] {
    # The root net, driven by the port, has its buffers only.
    set driver [branch_net_driver_xy $net]
    if {$driver eq ""} continue
    lassign $driver driver_x driver_y
    # A branch buffer whose leaf buffers all went to a twin (see LEAVES
    # ACROSS AN SRAM) drives only the registers that stayed, as a leaf net
    # far from them: in run48 a level-7 buffer drove two registers and a
    # lockup latch 330 to 390 um away, and the latch's gate pin failed the
    # clock slew limit. Such nets count too, when a clock buffer drives them.
    if {[lsearch -exact $branches $net] < 0} {
      set driver_inst ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver_inst [$iterm getInst] }
      }
      if {$driver_inst eq "" || ![regexp {^sg13g2_buf_} [[$driver_inst getMaster] getName]]} continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # Clock gates stay where the tree builder balanced them against their
      # own registers below. Lockup latches move like registers.
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name ni {CLK GATE_N} || [[$inst getMaster] isBlock]} continue
      if {[regexp {lgcp} [[$inst getMaster] getName]]} continue
      lassign [clock_pin_xy $iterm] x y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      if {$distance < $reach} continue
      set best ""
      set tree [branch_tree $net]
      foreach leaf $leaves {
        if {$leaf eq $net || [branch_tree $leaf] ne $tree || [llength [$leaf getITerms]] > 8} continue
        lassign [branch_net_driver_xy $leaf] leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $leaf] }
      }
      if {$best eq ""} {
        puts $report [format "clock pin %s/%s stays on %s (%.0f um): no leaf of its tree has room" \
          [$inst getName] $pin_name [$net getName] $distance]
        continue
      }
      $iterm disconnect
      $iterm connect [lindex $best 1]
      incr moved
      puts $report [format "clock pin %s/%s moved from %s (%.0f um from its driver) to %s (%.0f um)" \
        [$inst getName] $pin_name [$net getName] $distance [[lindex $best 1] getName] [expr {[lindex $best 0] / double($dbu)}]]
    }
  }
  puts $report "$moved register clock pins of $clock moved from branch nets or far leaves to leaves"
  return $moved
}

# LEAVES ACROSS AN SRAM
# The tree builder moves a branch point that falls on an SRAM to the nearest
# free row, which can be on the far side of the macro from the leaves it
# serves. No vertical layer crosses an SRAM, so the routed wire to those
# leaves runs round the macro's east end: in run22 the leaves in the south
# band west of x = 660 um hung on level-7 buffers in the channel above bank 3,
# and four leaves at the mouth of the channel between banks 1 and 0 on a
# buffer 500 um south of them, and their registers were clocked up to
# 0.15 ns after the rest. Each branch buffer gets a twin of the same cell,
# placed amid those of its leaves that only a wire across a macro reaches or
# that stand farther than leaf_reach um from it, and the twin takes them
# over. The twin's input joins the branch net of its own tree, reached
# without crossing, whose arrival comes nearest the arrival at the old
# buffer's input. A buffer left without loads is removed. Needs
# clock_hang.tcl.
proc branch_tree_name {net} {
  return [regsub {^clknet_[0-9_]*(leaf_[0-9]+_|_?leaf_)?} [$net getName] ""]
}

# Whether a wire between two points can run without a vertical segment over
# a macro, with its vertical run at either end's x position. Metal5 runs
# horizontally over the SRAMs.
proc branch_reachable {x1 y1 x2 y2} {
  if {![clock_crosses_macro $x1 $y1 $x2 $y2]} { return 1 }
  set margin [[ord::get_db_block] getDbUnitsPerMicron]
  set low [expr {min($y1, $y2)}]
  set high [expr {max($y1, $y2)}]
  set east [expr {max($x1, $x2)}]
  foreach box $::clock_macro_boxes {
    if {$east >= [$box xMin] && $east < [$box xMax] && $low < [$box yMax] - $margin && $high > [$box yMin] + $margin} { return 0 }
  }
  return 1
}

# A twin takes a net with at most three loads where one is in reach, so that
# the twins of one region spread over several nets.
proc branch_twin_hang {name candidates target} {
  if {![catch { clock_hang $name A $candidates $target near 0.05 4 } hung]} { return $hung }
  return [clock_hang $name A $candidates $target near 0.05 8]
}

proc branch_leaves_move {clock leaf_reach report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set branches {}
  foreach entry [clock_tree_nets $clock] {
    if {[branch_drives_buffers [lindex $entry 0]]} { lappend branches $entry }
  }

  # Leaves that their driver reaches only across a macro or far, by driver
  set crossing {}
  foreach entry $branches {
    lassign $entry net driver
    if {![regexp {^(.+)/X$} $driver -> parent]} continue
    lassign [branch_net_driver_xy $net] px py
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm X] getNet]
      if {$out eq "NULL" || [branch_drives_buffers $out]} continue
      lassign [clock_pin_xy $iterm] x y
      set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
      if {$distance > $leaf_reach || ![branch_reachable $px $py $x $y]} { dict lappend crossing $parent [$inst getName] }
    }
  }

  set twins 0
  dict for {parent leaves} $crossing {
    set parent_inst [$block findInst $parent]
    set tree [branch_tree_name [[$parent_inst findITerm X] getNet]]
    set target [clock_pin_arrival $parent/A $clock]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach leaf $leaves {
      lassign [clock_pin_xy [[$block findInst $leaf] findITerm A]] x y
      lappend pins [get_pins $leaf/A]
      incr sum_x $x
      incr sum_y $y
    }
    set n [llength $leaves]
    set x [expr {$sum_x / $n}]
    set y [expr {$sum_y / $n}]
    set candidates {}
    foreach entry $branches {
      lassign $entry net driver
      if {[branch_tree_name $net] ne $tree} continue
      set driver_xy [branch_net_driver_xy $net]
      if {$driver_xy eq "" || ![branch_reachable {*}$driver_xy $x $y]} continue
      lappend candidates $entry
    }

    # Leaves that no net of their tree reaches within 800 um without crossing
    # a macro stay on their parent, since a twin there would have no net.
    set reached 0
    foreach entry $candidates {
      set nearest [clock_net_nearest [lindex $entry 0] $x $y]
      if {$nearest ne "" && [lindex $nearest 0] <= 800 && [clock_loads [lindex $entry 0]] < 8} { set reached 1 }
    }
    if {!$reached} {
      puts $report [format "%s: %d leaves across a macro or far (%s) stay, since no net of its tree reaches them" \
        $parent $n [join $leaves " "]]
      continue
    }
    insert_buffer -buffer_cell [[$parent_inst getMaster] getName] -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${parent}_twin -net_name ${parent}_twin_net
    set twin ""
    foreach iterm [[[[$block findInst [lindex $leaves 0]] findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set twin [$iterm getInst] }
    }
    if {$twin eq "" || [$twin getName] eq $parent} { error "branch_leaves_move: no twin for $parent" }
    [$twin findITerm A] disconnect
    lassign [branch_twin_hang [$twin getName] $candidates $target] net nearest arrival
    incr twins
    puts $report [format "%s: twin %s at %.0f,%.0f takes %d leaves across a macro or far (%s), on %s beside %s (%.3f ns, %s at %.3f ns)" \
      $parent [$twin getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $n [join $leaves " "] \
      $net $nearest $arrival $parent $target]
  }

  branch_unloaded_remove $clock $report
  puts $report "$twins twin buffers of $clock take leaves across a macro or farther than $leaf_reach um"
  return $twins
}

# Clock buffers of a tree that drive no load, removed up the tree.
proc branch_unloaded_remove {clock report} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach entry [clock_tree_nets $clock] {
      lassign $entry net driver
      if {![regexp {^(.+)/X$} $driver -> name] || [clock_loads $net] > 0} continue
      puts $report "buffer $name removed, it drove no load"
      odb::dbInst_destroy [$block findInst $name]
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}
