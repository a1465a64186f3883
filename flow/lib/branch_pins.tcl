# REGISTERS ON BRANCH NETS
# The tree builder leaves a few register clock pins on nets that also drive
# clock buffers, hundreds of microns from their driver, where their slew
# passes the clock slew limit (one such pin failed sign-off's clock slew in
# run11), and a lockup latch's gate pin failed it in run16. Each register
# or lockup latch clock pin farther than BRANCH_REACH um from its
# driver joins the nearest leaf net that still has room under the fanout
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
  foreach net $branches {
    # The root net, driven by the port, has its buffers only.
    set driver [branch_net_driver_xy $net]
    if {$driver eq ""} continue
    lassign $driver driver_x driver_y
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
        if {[branch_tree $leaf] ne $tree || [llength [$leaf getITerms]] > 8} continue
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
  puts $report "$moved register clock pins of $clock moved from branch nets to leaves"
  return $moved
}
