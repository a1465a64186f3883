# SETUP REPAIR
# The port registers stand fixed above their partition's pins, so the long
# wires of the strip lie on paths inside the top, between those registers and
# the shared units. Setup is repaired once on the placement, ahead of the tree,
# and the repair is legalized.
repair_timing -setup -skip_last_gasp

# REBUFFER CHAINS
# The repair can string dozens of rebuffer cells along one carry path and
# still miss on it (41 cells and -0.597 ns on a status counter in run34).
# Chains of more than four such cells are removed, and the paths they sat on
# are repaired again by sizing and swapping alone.
proc rebuffer_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match rebuffer* [[$driver getInst] getName]]} {
        return [$driver getInst]
      }
    }
  }
  return ""
}

set chain_members [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set chain [list $inst]
  set driver [rebuffer_driver $inst]
  while {$driver ne "" && [llength $chain] < 200} {
    lappend chain $driver
    set driver [rebuffer_driver $driver]
  }
  if {[llength $chain] > 4} {
    foreach member $chain { dict set chain_members [$member getName] 1 }
  }
}
set chain_names [dict keys $chain_members]
puts "rebuffer chains: [llength $chain_names] cells in chains of more than four"
if {[llength $chain_names] > 0} {
  remove_buffers {*}$chain_names
  estimate_parasitics -placement
  repair_timing -setup -skip_last_gasp -skip_buffering
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
