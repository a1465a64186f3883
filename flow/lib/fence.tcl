# SRAM CHANNEL FENCES
# Each channel between two SRAMs is an exclusive region that holds only the
# cells of its two SRAM wrappers, found by their hierarchical names. Cells
# that the flow adds later (tree buffers, delay cells) join a channel's group
# when every load they drive lies in it.

proc fence_wrapper {name} {
  return [join [lrange [split $name /] 0 end-1] /]
}

proc fence_create {name box prefixes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach prefix $prefixes {
      if {[string first $prefix/ [$inst getName]] == 0} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} { error "fence $name: no cells under $prefixes" }
  return $count
}

# Wrapper path to group, from the members of every group.
proc fence_wrappers {} {
  set wrappers {}
  foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] { dict set wrappers [fence_wrapper [$inst getName]] $group }
  }
  return $wrappers
}

# The group that holds every load of an instance's outputs, or "".
proc fence_load_group {inst wrappers} {
  set found ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set owner [$load getInst]
      set group [$owner getGroup]
      if {$group eq "NULL"} {
        set wrapper [fence_wrapper [$owner getName]]
        if {![dict exists $wrappers $wrapper]} { return "" }
        set group [dict get $wrappers $wrapper]
      }
      if {$found eq ""} {
        set found $group
      } elseif {[$found getName] ne [$group getName]} {
        return ""
      }
    }
  }
  return $found
}

# Adds the named instances to the group of their loads and moves each to its
# loads' centre, ahead of a detailed placement. Returns the number adopted.
proc fence_adopt {insts} {
  set wrappers [fence_wrappers]
  set count 0
  foreach inst $insts {
    if {[$inst getGroup] ne "NULL"} continue
    set group [fence_load_group $inst $wrappers]
    if {$group eq ""} continue
    $group addInst $inst
    set sx 0
    set sy 0
    set n 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set box [$load getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
        incr n
      }
    }
    if {$n} { $inst setLocation [expr {$sx / $n}] [expr {$sy / $n}] }
    incr count
  }
  return $count
}

proc fence_adopt_buffers {} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    if {[regexp {^sg13g2_(buf|dlygate|inv)_} [[$inst getMaster] getName]]} { lappend candidates $inst }
  }
  return [fence_adopt $candidates]
}
