# Worst and total negative slack of setup and hold at each loaded corner, one
# line a corner, appended to a file.
proc timing_summary {out stage} {
  set file [open $out a]
  foreach corner [sta::scenes] {
    set line [format "%-12s %-5s" $stage $corner]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
      set total 0.0
      foreach path $paths { set total [expr {$total + [get_property $path slack]}] }
      set worst ""
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      append line [format "  %s WNS %7.3f TNS %9.3f (%d failing)" $check $worst $total [llength $paths]]
    }
    puts $file $line
  }
  close $file
}
