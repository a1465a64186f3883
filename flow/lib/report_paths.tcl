# The setup paths of a placed database at the slow corner with less slack than
# SLACK_LIMIT, one line per
# endpoint, with the unit at each end and the number of logic cells between.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(DB)
read_sdc $::env(SDC)
source flow/lib/parasitics.tcl
estimate_parasitics -placement

proc unit_of {name} {
  regexp {^[^/.]+} $name unit
  return [expr {[string match u_* $unit] ? $unit : "top"}]
}

report_tns -max -digits 3
report_wns -max -digits 3

set out [open $::env(OUT) w]
puts $out [format "%-8s %-5s %-18s %-18s %s" slack depth "start unit" "end unit" "start -> end"]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count $::env(COUNT) -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack > $::env(SLACK_LIMIT)} break
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set libcell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $libcell is_buffer] || [regexp {df|dll|RM_IHP} [get_name $libcell]]} continue
    incr depth
  }
  puts $out [format "%-8.3f %-5d %-18s %-18s %s -> %s" $slack $depth [unit_of $start] [unit_of $end] $start $end]
}
close $out
