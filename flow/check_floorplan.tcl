source [file dirname [info script]]/lib/scan.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }

# A miss that stands in signoff/pending, under floorplan_ and its name with
# underscores, is reported and lets the check pass. A pending row under which
# nothing fails must go, so it fails the check.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] { lappend pending [lindex [split [string trim $line]] 0] }
  close $file
}

set failures 0
proc verdict {ok name detail} {
  set key floorplan_[string map {" " _} $name]
  set listed [expr {$key in $::pending}]
  if {$ok && $listed} {
    set ok 0
    set detail "passes, so its row $key must leave signoff/pending ($detail)"
  } elseif {!$ok && $listed} {
    puts [format "%-4s %-22s %s" "pend" $name $detail]
    return
  }
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# FLOW SETTINGS
set settings [dict create]
set config [open $::env(CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} { dict set settings $key $value }
}
close $config

foreach {key expected} {
  MAX_ROUTING_LAYER Metal5
  UTILIZATION_TARGET 53
  SCAN_CHAINS 8
} {
  set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
  verdict [expr {$value eq $expected}] "setting $key" "$value, plan $expected"
}

# DIE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
# Four partitions of this width in a row, with the top strip above them,
# make a die of about 2:1 only for a height from 1.8 to 2.5 mm.
verdict [expr {abs($die_width - 1230.0) < 0.5}] "die width" [format "%.2f um, floorplan 1230" $die_width]
verdict [expr {$die_height >= 1800.0 && $die_height <= 2500.0}] "die height" [format "%.2f um, floorplan 1800 to 2500" $die_height]

set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set halo 10.0
set cell_area 0.0
set macro_area 0.0
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $sram_master} { lappend srams $inst }
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set sram_width [um [[[lindex $srams 0] getMaster] getWidth]]
set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area - [llength $srams] * $sram_width * $halo}]
set utilization [expr {100.0 * $cell_area / $free}]
set planned [expr {[dict get $settings UTILIZATION_TARGET] / [dict get $settings UTILIZATION_GROWTH]}]
# The floorplan sizes the die for the planned figure before the tree and
# repair. Placement may add its own buffers, but must leave at least three
# points for the clock tree and hold repair.
set target [dict get $settings UTILIZATION_TARGET]
verdict [expr {$utilization >= $planned - 2.0 && $utilization <= $target - 3.0}] "utilization" \
  [format "%.1f%% placed, plan %.1f%% before the tree and repair, %s%% routed" $utilization $planned $target]

# SRAM COLUMN
# Roles come from the wrapper names. Orientation, order and spacing follow the
# plan, and the pin edge of every SRAM faces a channel or the north band.
verdict [expr {[llength $srams] == 5}] "SRAM count" "[llength $srams], plan 5"
set roles {}
foreach inst $srams {
  if {[regexp {(?:^|/)u_bank([0-3])/} [$inst getName] -> bank]} {
    dict set roles bank$bank $inst
  } elseif {[regexp {(?:^|/)u_staging/} [$inst getName]]} {
    dict set roles staging $inst
  }
}
set keepouts [dict create]
set column {bank3 MX 0 bank2 R0 110 bank1 MX 2 bank0 R0 110 staging MX 2}
set previous_top ""
foreach {role orient gap} $column {
  if {![dict exists $roles $role]} {
    verdict 0 "SRAM $role" "not found"
    continue
  }
  set inst [dict get $roles $role]
  set box [$inst getBBox]
  verdict [expr {[$inst getOrient] eq $orient}] "SRAM $role orient" "[$inst getOrient], plan $orient"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "SRAM $role fixed" [$inst getPlacementStatus]
  verdict [expr {[$box xMin] == [$core xMin]}] "SRAM $role west" [format "x %.2f, core edge %.2f" [um [$box xMin]] [um [$core xMin]]]
  if {$previous_top ne ""} {
    set space [expr {[um [$box yMin]] - $previous_top}]
    verdict [expr {abs($space - $gap) < 0.5}] "SRAM $role below" [format "%.2f um to the SRAM below, plan %d" $space $gap]
  }

  # The pin edge is the side where A_CLK lies.
  set pin [[$inst findITerm A_CLK] getBBox]
  set pins_low [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]}]
  verdict [expr {$pins_low == ($orient eq "R0")}] "SRAM $role pin edge" [expr {$pins_low ? "south" : "north"}]
  if {$pins_low} {
    set keepout [list [$box xMin] [expr {[$box yMin] - round($halo * $dbu)}] [$box xMax] [$box yMin]]
  } else {
    set keepout [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + round($halo * $dbu)}]]
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[$b xMin] <= [lindex $keepout 0] && [$b yMin] <= [lindex $keepout 1]
        && [$b xMax] >= [lindex $keepout 2] && [$b yMax] >= [lindex $keepout 3]} { set covered 1 }
  }
  verdict $covered "SRAM $role halo" "10 um keep-out on the pin edge"
  dict set keepouts $role $keepout
  set previous_top [um [$box yMax]]
}

# No cell centre may lie on an SRAM or in a halo.
set intruders 0
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} { incr intruders; continue }
  lassign [scan_location $inst] x y
  foreach sram $srams {
    set b [$sram getBBox]
    if {$x > [$b xMin] && $x < [$b xMax] && $y > [$b yMin] && $y < [$b yMax]} { incr intruders }
  }
  dict for {role box} $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { incr intruders }
  }
}
# Global placement may leave cells over an SRAM until legalization moves them.
if {[info exists ::env(LEGAL)] && $::env(LEGAL)} {
  verdict [expr {$intruders == 0}] "cells off SRAMs" "$intruders cells unplaced, on an SRAM or in a halo"
} else {
  puts [format "%-4s %-22s %s" "note" "cells off SRAMs" "$intruders cells left on an SRAM or in a halo until legalization"]
}

# PINS
# SDI ports, word clocks and their resets on the south edge, the rest north,
# signals on Metal5 or below and supplies on TopMetal1 only.
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [[$bterm getNet] getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} { lappend misplaced "$name on $layer" }
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > 5 || [[$box getTechLayer] getRoutingLevel] < 1} {
        lappend misplaced "$name on $layer"
      }
      set south [regexp {^(sdi_rx_data|sdi_rx_valid|sdi_tx_data|rx_wclk$|tx_wclk$|rst_rx_n$|rst_tx_n$)} $name]
      set edge [expr {[$box yMin] <= [$die yMin] ? "south" : ([$box yMax] >= [$die yMax] ? "north" : "side")}]
      if {$edge ne [expr {$south ? "south" : "north"}]} { lappend misplaced "$name $edge" }
    }
  }
  if {[llength [$bterm getBPins]] == 0} { lappend misplaced "$name unplaced" }
}
verdict [expr {[llength $misplaced] == 0}] "pins" \
  [expr {[llength $misplaced] ? [lrange $misplaced 0 5] : "[llength [$block getBTerms]] on their edges and layers"}]

# POWER GRID
# Straps on Metal5 over every SRAM and on TopMetal1, nothing above.
set strap_layers {}
set sram_straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      dict incr strap_layers $layer
      if {$layer ne "Metal5"} continue
      foreach sram $srams {
        set b [$sram getBBox]
        if {[$box xMin] < [$b xMax] && [$box xMax] > [$b xMin] && [$box yMin] >= [$b yMin] && [$box yMax] <= [$b yMax]} {
          dict set covered_srams [$sram getName] 1
        }
      }
    }
  }
}
set covered [expr {[info exists covered_srams] ? [dict size $covered_srams] : 0}]
verdict [expr {$covered == [llength $srams]}] "Metal5 over SRAMs" "$covered of [llength $srams]"
verdict [dict exists $strap_layers TopMetal1] "TopMetal1 straps" [dict keys $strap_layers]
verdict [expr {![dict exists $strap_layers TopMetal2]}] "no TopMetal2" "grid layers [dict keys $strap_layers]"

# SCAN CHAINS
# Each chain runs from scan_in[i] to scan_out[i] through scan registers and
# lockup latches, across buffers that repair may add. Every register is on
# exactly one chain, a latch stands at every change of clock tree, and no
# chain ends on the first stage of a synchronizer.
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } elseif {($master eq $::scan_flop && $pin eq "SCD") || ($master eq $::scan_lockup && $pin eq "D")} {
        lappend found $iterm
      }
    }
  }
  return $found
}

set registers {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {$master eq $::scan_flop} {
    dict set registers [$inst getName] 0
  } elseif {[string match sg13g2_*df* $master]} {
    verdict 0 "scan register" "[$inst getName] is $master"
  }
}

set lengths {}
set chain_faults {}
set chains [dict get $settings SCAN_CHAINS]
for {set i 0} {$i < $chains} {incr i} {
  set port [$block findBTerm "scan_in\[$i\]"]
  if {$port eq "NULL"} {
    lappend chain_faults "scan_in\[$i\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set previous ""
  set latched 0
  set end ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $i splits or stops after $length ([llength $loads] loads)"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set end [$load getName]
      break
    }
    set inst [$load getInst]
    if {[[$inst getMaster] getName] eq $::scan_lockup} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set name [$inst getName]
    if {![dict exists $registers $name]} { lappend chain_faults "chain $i meets $name"; break }
    dict incr registers $name
    if {$previous ne ""} {
      set change [expr {[scan_clock_root [$previous findITerm CLK]] ne [scan_clock_root [$inst findITerm CLK]]}]
      if {$change != $latched} {
        lappend chain_faults "chain $i: [expr {$change ? {no lockup} : {needless lockup}}] before $name"
      }
    }
    set latched 0
    set previous $inst
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$i\]"} { lappend chain_faults "chain $i ends at '$end'" }
  if {$previous ne "" && [scan_is_first_stage $previous]} { lappend chain_faults "chain $i ends on [$previous getName]" }
  lappend lengths $length
}
set missed 0
dict for {name seen} $registers { if {$seen != 1} { incr missed } }
verdict [expr {[llength $chain_faults] == 0}] "scan chains" \
  [expr {[llength $chain_faults] ? [lrange $chain_faults 0 3] : "$chains chains, lengths [lsort -integer -unique $lengths]"}]
verdict [expr {$missed == 0}] "scan coverage" "$missed of [dict size $registers] registers not on exactly one chain"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict [expr {$spread <= 2}] "scan balance" "longest minus shortest $spread"
}

puts [format "floorplan check: %d failures, die %.0f x %.0f um, utilization %.1f%%" $failures $die_width $die_height $utilization]
if {$failures} { exit 1 }
