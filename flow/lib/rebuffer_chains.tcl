# REBUFFER CHAINS
# The setup repair can string dozens of rebuffer cells along one carry path
# and still miss on it: 41 cells and -0.597 ns on a status counter after the
# top's placement repair (run34), and 60 cells on the top's media time
# fraction counter after its tree-stage repair (run49), where the flow's
# estimate read +0.642 ns and sign-off -1.107 ns once the chain was
# legalized and routed. Chains of more than four such cells are removed, and
# the paths they sat on are repaired again by sizing and swapping alone:
# `repair` is the repair command, to which -skip_buffering is added. The
# repair names its cells rebufferN inside the hierarchy of the path's cells
# (u_media_time/rebuffer18713), so the name's last part decides.
proc rebuffer_cell {inst} {
  return [string match rebuffer* [lindex [split [$inst getName] /] end]]
}

proc rebuffer_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [rebuffer_cell [$driver getInst]]} {
        return [$driver getInst]
      }
    }
  }
  return ""
}

proc rebuffer_chains_remove {repair} {
  set chain_members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![rebuffer_cell $inst]} continue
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
    {*}$repair -skip_buffering
  }
  return [llength $chain_names]
}
