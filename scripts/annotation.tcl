# Drivers of nets without parasitics, and the count of those only partly
# annotated, from the timer's own report. Outputs left open (the tree
# builder's dummy loads) have no net and are left out. An empty result with
# a count of zero means every net is annotated; "" as the count means the
# report could not be read.
proc annotation_gaps {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $report]
      || ![regexp {Found (\d+) partially unannotated drivers\.} $report -> partial]} {
    return [list {} ""]
  }
  set missing {}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
    if {$section eq "unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || [$pin net] ne "NULL"} { lappend missing $name }
    }
  }
  return [list $missing $partial]
}
