proc placement_kept_nets {keep} {
  set list $::env(RESULTS_DIR)/placement_kept_pins.txt
  if {![file exists $list]} {
    return
  }
  set block [ord::get_db_block]
  set channel [open $list]
  set count 0
  foreach pin [split [string trim [read $channel]] "\n"] {
    set cut [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 9031 "placement_kept_nets: no instance for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 9032 "placement_kept_nets: no net on $pin"
    }
    [$iterm getNet] setDoNotTouch $keep
    incr count
  }
  close $channel
  puts "placement_kept_nets: $count nets [expr {$keep ? {kept from} : {given back to}}] the resizer"
}
