# TIE MERGING
# The floorplan step's repair_tie_fanout gives every tied pin a tie cell of
# its own. Most of them hold the RESET_B pin of a register without a reset
# high, since every flop of the kit has that pin. tie_merge lets one tie cell
# drive up to max_loads such pins that stand near each other: it takes the
# tie nets with one standard-cell load, sorts the loads into bands of
# band_height um and along each band by x, cuts each band into groups of at
# most max_loads loads spanning at most max_span um in x, moves each group's
# loads onto its first tie, sets that tie at the group's median load and
# removes the others. Run it ahead of detailed placement, which legalizes the
# ties it moved. Returns the number of tie cells removed.
proc tie_merge {max_loads band_height max_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int(round($band_height * $dbu))}]
  set span [expr {int(round($max_span * $dbu))}]
  set loads_by_master [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master]} continue
    set outputs {}
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { lappend outputs $iterm } }
    if {[llength $outputs] != 1} continue
    set net [[lindex $outputs 0] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] != 0} continue
    set sinks {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend sinks $iterm } }
    if {[llength $sinks] != 1 || [llength [$net getITerms]] != 2} continue
    set sink [lindex $sinks 0]
    set load [$sink getInst]
    if {[[$load getMaster] isBlock]} continue
    lassign [$load getLocation] x y
    dict lappend loads_by_master $master [list [expr {$y / $band}] $x $y $inst $sink $net]
  }
  set removed 0
  dict for {master entries} $loads_by_master {
    set entries [lsort -integer -index 1 $entries]
    set entries [lsort -integer -index 0 $entries]
    set groups {}
    set group {}
    foreach entry $entries {
      set first [lindex $group 0]
      if {[llength $group] > 0 && ([llength $group] >= $max_loads || [lindex $entry 0] != [lindex $first 0] \
          || [lindex $entry 1] - [lindex $first 1] > $span)} {
        lappend groups $group
        set group {}
      }
      lappend group $entry
    }
    if {[llength $group] > 0} { lappend groups $group }
    foreach group $groups {
      lassign [lindex $group 0] - - - keeper - keeper_net
      set middle [lindex $group [expr {[llength $group] / 2}]]
      $keeper setLocation [lindex $middle 1] [lindex $middle 2]
      $keeper setPlacementStatus PLACED
      foreach entry [lrange $group 1 end] {
        lassign $entry - - - tie sink net
        $sink disconnect
        $sink connect $keeper_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  return $removed
}
