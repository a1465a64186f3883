# SCAN REPLACEMENT AND STITCHING
# OpenROAD's own stitcher adds no lockup latch where a chain changes clock
# tree, so chains are built here from the placed registers.

set ::scan_flop sg13g2_sdfrbpq_1
set ::scan_lockup sg13g2_dllrq_1
set ::scan_tie sg13g2_tiehi
set ::scan_unloaded 0
set ::scan_port_buffer sg13g2_buf_2

proc scan_replace_registers {} {
  set_dont_use $::env(DONT_USE_CELLS)
  scan_replace
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master] && $master ne $::scan_flop} {
      error "register [$inst getName] is $master after scan replacement"
    }
  }
}

# The port or the cell (a clock mux) at the root of the tree that clocks an
# instance pin. Buffers, inverters and clock gates belong to the tree.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return [$net getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master -> kind]} {
      set pin [expr {$kind in {slgcp lgcp} ? "CLK" : "A"}]
      set net [[$inst findITerm $pin] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers of one tree in a serpentine through horizontal stripes, from the
# south edge. With back set, the serpentine climbs through the even stripes
# and comes back down through the odd ones, so that it ends in the south too.
proc scan_serpentine {insts stripe back} {
  set rows [dict create]
  foreach inst $insts {
    lassign [scan_location $inst] x y
    dict lappend rows [expr {$y / $stripe}] [list $x $inst]
  }
  set numbers [lsort -integer [dict keys $rows]]
  if {$back} {
    set up {}
    set down {}
    foreach row $numbers { if {$row % 2} { set down [linsert $down 0 $row] } else { lappend up $row } }
    set numbers [concat $up $down]
  }
  set order {}
  set turn 0
  foreach row $numbers {
    set sorted [lsort -integer -index 0 [expr {$turn ? "-decreasing" : "-increasing"}] [dict get $rows $row]]
    foreach item $sorted { lappend order [lindex $item 1] }
    set turn [expr {!$turn}]
  }
  return $order
}

proc scan_is_first_stage {inst} {
  return [regexp {(sync|reset)_stage1} [$inst getName]]
}

proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[incr ::scan_unloaded]"]
    $iterm connect $net
  }
  return $net
}

# A buffer between a scan port and the chain, placed at the port's pin inside
# the core for the legalizer: the net on the logic's side is returned. The
# top's scan ports are stitched after the floorplan's port buffers, so without
# these its chains met their ports with no buffer between (run43: scan_in[0],
# scan_in[3], scan_out[0] and scan_out[3] failed signoff's port_buffers
# check; the other chains had a hold or wire buffer there by chance).
proc scan_port_buffer {block port net direction} {
  set master [[ord::get_db] findMaster $::scan_port_buffer]
  set name "scan_port_[string map {[ _ ] {}} [$port getName]]"
  set buffer [odb::dbInst_create $block $master $name]
  set other [odb::dbNet_create $block "${name}_net"]
  if {$direction eq "in"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $other
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $other
    $port connect $other
  }
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $other
}

# Stitch every scan register into count chains between scan_in[i] and
# scan_out[i]. Chains are cut from one order (tree by tree, each tree in a
# serpentine) so that each covers a compact area and changes tree rarely. A
# lockup latch on the clock of the register before each change of tree holds
# the data for half a cycle. The chain order is written to report. With
# return_south, the largest tree's serpentine comes back to the south edge, for
# small trees that both lie there. With port_buffers, each chain meets its two
# ports through a buffer (scan_port_buffer).
proc scan_stitch {count report {return_south 0} {port_buffers 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set lockup_master [$db findMaster $::scan_lockup]
  set tie_master [$db findMaster $::scan_tie]

  set trees [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::scan_flop} continue
    dict lappend trees [scan_clock_root [$inst findITerm CLK]] $inst
  }

  # The largest tree goes between the others, so that a chain changes tree
  # only between it and one of the two others. The small trees then never meet
  # in a chain, which in functional mode would add a path between two
  # asynchronous clocks.
  set die [$block getDieArea]
  set stripe [expr {([$die yMax] - [$die yMin]) / (2 * $count)}]
  set sizes {}
  dict for {root insts} $trees { lappend sizes [list [llength $insts] $root] }
  set sizes [lsort -integer -index 0 $sizes]
  set largest [lindex $sizes end]
  set others [lrange $sizes 0 end-1]
  if {[llength $others] > 2} { error "scan: [llength $sizes] clock trees, the chain order serves three at most" }
  set half [expr {([llength $others] + 1) / 2}]
  set ranked [concat [lrange $others 0 [expr {$half - 1}]] [list $largest] [lrange $others $half end]]
  set order {}
  set tree_of [dict create]
  foreach item $ranked {
    lassign $item size root
    puts "scan: tree $root, $size registers"
    set back [expr {$return_south && $item eq $largest}]
    foreach inst [scan_serpentine [dict get $trees $root] $stripe $back] {
      lappend order $inst
      dict set tree_of $inst $root
    }
  }

  set total [llength $order]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set chain [lrange $order $first $last]

    # A chain never ends on the first stage of a synchronizer, and a first
    # stage never stands last before a change of tree, where its output would
    # drive a lockup latch (run43: u_ring_reset_sync.reset_stage1 before
    # scan_lockup_0_0 failed signoff's reset crossing check). Each run of one
    # tree in the chain that ends on a first stage takes its last other
    # register to its end.
    set start 0
    while {$start < [llength $chain]} {
      set tree [dict get $tree_of [lindex $chain $start]]
      set end $start
      while {$end + 1 < [llength $chain] && [dict get $tree_of [lindex $chain [expr {$end + 1}]]] eq $tree} { incr end }
      set swap $end
      while {$swap >= $start && [scan_is_first_stage [lindex $chain $swap]]} { incr swap -1 }
      if {$swap < $start} {
        error "scan: chain $i holds a run of first stages alone on tree $tree"
      }
      if {$swap != $end} {
        set moved [lindex $chain $swap]
        set chain [linsert [lreplace $chain $swap $swap] $end $moved]
      }
      set start [expr {$end + 1}]
    }
    lappend chains $chain
  }

  set scan_en [[$block findBTerm scan_en] getNet]
  set out [open $report w]
  set lockups 0
  for {set i 0} {$i < $count} {incr i} {
    set chain [lindex $chains $i]
    set previous ""
    set port [$block findBTerm "scan_in\[$i\]"]
    set net [$port getNet]
    puts -nonewline $out "chain $i scan_in\[$i\]"
    if {$port_buffers} {
      set net [scan_port_buffer $block $port $net in]
      puts -nonewline $out " scan_port_scan_in_$i"
    }
    foreach inst $chain {
      if {$previous ne "" && [dict get $tree_of $previous] ne [dict get $tree_of $inst]} {
        set name "scan_lockup_${i}_$lockups"
        set latch [odb::dbInst_create $block $lockup_master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        set high [odb::dbNet_create $block "${name}_high"]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $net
        lassign [scan_location $previous] x y
        foreach placed [list $latch $tie] {
          $placed setLocation $x $y
          $placed setPlacementStatus PLACED
        }
        puts -nonewline $out " $name"
        incr lockups
      }
      scan_connect $inst SCD $net
      scan_connect $inst SCE $scan_en
      set net [scan_output_net $block $inst]
      puts -nonewline $out " [$inst getName]"
      set previous $inst
    }

    # The RTL ties scan_out low until this point.
    set port [$block findBTerm "scan_out\[$i\]"]
    set old [$port getNet]
    if {$port_buffers} {
      scan_port_buffer $block $port $net out
      puts -nonewline $out " scan_port_scan_out_$i"
    } else {
      $port connect $net
    }
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $old
      }
    }
    puts $out " scan_out\[$i\]"
  }
  close $out
  puts [format "scan: %d registers in %d chains, %d lockup latches" $total $count $lockups]
}
