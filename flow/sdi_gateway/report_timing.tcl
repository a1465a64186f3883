# Setup timing of a placed top at the slow corner, in one mode, with wires
# estimated from the placement and ideal clocks.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(PARTITION_LIBS) { read_liberty $lib }
read_db $::env(DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set out [open $::env(OUT) w]
puts $out "design [file tail $::env(DB)], [file tail $::env(SDC)], slow corner, placement parasitics"
set clocks {}
foreach clock [all_clocks] { lappend clocks [get_name $clock] }
foreach clock [lsort $clocks] {
  set paths [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack >= 0} break
    set total [expr {$total + $slack}]
    incr failing
  }
  set worst [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  puts $out [format "%-10s wns %8s tns %10.3f failing endpoints %d" $clock $worst $total $failing]
}
close $out

utl::redirectFileAppendBegin $::env(OUT)
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
utl::redirectFileEnd
