proc readback_stop {message} {
  puts "readback: cannot run: $message"
  exit 2
}

proc readback_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { readback_stop "$name is not set" }
  if {![file readable $::env($name)]} { readback_stop "$name: no file $::env($name)" }
  return $::env($name)
}

# SESSION
# One mode and one corner, read as sign-off reads them: the layout, its
# parasitics, then the SDC after the tree.
foreach library $::env(LIBS) {
  if {![file readable $library]} { readback_stop "no Liberty file $library" }
  read_liberty $library
}
if {[info exists ::env(DB)] && $::env(DB) ne ""} {
  read_db [readback_file DB]
} else {
  read_verilog [readback_file NETLIST]
  link_design $::env(TOP)
}
set spef [readback_file SPEF]
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
set sdc [readback_file SDC]
cd $::env(PROJECT_DIR)
set ::clock_tree_built 1
if {[catch { read_sdc $sdc } message]} { readback_stop "$sdc: $message" }

# FIGURES
# The worst setup and hold slack of the whole design, and of every port, in
# ns. A port that no path reaches reads inf.
proc readback_worst {delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { readback_stop "no $delay path found" }
  return $worst
}

proc readback_slack {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} { return inf }
  return [format %.4f $value]
}

set figures [open $::env(FIGURES) w]
puts $figures "worst setup [readback_slack [readback_worst max]]"
puts $figures "worst hold [readback_slack [readback_worst min]]"
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  puts $figures "port $name [readback_slack [get_property $port slack_max]] [readback_slack [get_property $port slack_min]]"
  incr ports
}
close $figures
puts "readback: $ports ports"
