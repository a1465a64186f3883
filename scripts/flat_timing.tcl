source [file dirname [info script]]/flat_session.tcl

proc flat_level {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_channel[0-9]+)/} $name -> partition]} { return $partition }
  return [expr {[$pin is_top_level_port] ? "port" : "top"}]
}

# Worst and total negative slack over every endpoint, and the worst slack of
# the paths that pass a partition's boundary.
proc flat_slack {delay through} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  set total 0.0
  set failing {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lappend failing [list $slack [flat_level $start] [flat_level $end] [get_full_name $start] [get_full_name $end]]
  }
  set across ""
  foreach path [find_timing_paths -path_delay $delay -through $through -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$across eq "" || $slack < $across} { set across $slack }
  }
  if {$worst eq "" || $across eq ""} { flat_stop "no $delay path found[expr {$worst eq "" ? "" : " across the partition boundary"}]" }
  return [list $worst $total [llength $failing] $across [lsort -real -index 0 $failing]]
}

# The boundary is every pin of the four instances, so a path across it runs
# between the top and a partition or from one partition to another.
set boundary [get_pins -of_objects [get_cells $partitions]]

set line [format "%-6s %-5s" $mode $corner]
set worst_paths {}
foreach {check delay} {setup max hold min} {
  lassign [flat_slack $delay $boundary] worst total count across failing
  append line [format " %s %.3f %.3f %d %.3f" $check $worst $total $count $across]
  foreach path [lrange $failing 0 19] { lappend worst_paths [list $check {*}$path] }
}
set out [open $::env(RESULT) a]
puts $out $line
close $out
puts "flat timing: $line"

# WORST PATHS
# The twenty worst failing endpoints of each check, with the level at each end,
# and the worst path of each check across the boundary in full.
set report [open $::env(REPORT) w]
puts $report "flat timing, mode $mode, corner $corner, [file tail $top_spef] and [file tail $partition_spef]"
puts $report [format "%-5s %8s  %-10s %-10s %s" check slack from to "startpoint -> endpoint"]
foreach path $worst_paths {
  puts $report [format "%-5s %8.3f  %-10s %-10s %s -> %s" {*}$path]
}
close $report
sta::redirect_file_append_begin $::env(REPORT)
report_checks -path_delay max -through $boundary -format full_clock_expanded -digits 3
report_checks -path_delay min -through $boundary -format full_clock_expanded -digits 3
sta::redirect_file_end
