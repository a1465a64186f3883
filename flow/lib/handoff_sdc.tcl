proc handoff_stop {message} {
  puts "handoff_sdc: cannot write: $message"
  exit 2
}

proc handoff_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { handoff_stop "$name is not set" }
  if {![file readable $::env($name)]} { handoff_stop "$name: no file $::env($name)" }
  return $::env($name)
}

# LIBRARIES AND LAYOUT
# Every corner of the hand-off is loaded at once, so that each budget takes
# the register nearest the mean arrival at all of them.
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set key LIBS_[string toupper $corner]
  if {![info exists ::env($key)] || $::env($key) eq ""} { handoff_stop "$key is not set" }
  foreach library $::env($key) {
    if {![file readable $library]} { handoff_stop "no Liberty file $library" }
    read_liberty -corner $corner $library
  }
}
if {[info exists ::env(DB)] && $::env(DB) ne ""} {
  read_db [handoff_file DB]
} else {
  read_verilog [handoff_file NETLIST]
  link_design $::env(TOP)
}
foreach corner $corners {
  set spef [handoff_file SPEF_[string toupper $corner]]
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# CONSTRAINTS
# The constraints are read as sign-off reads them after the tree, and the
# mean arrival helper records the reference pin that it chose for each clock.
set source [handoff_file SDC]
cd $::env(PROJECT_DIR)
set ::clock_tree_built 1
if {[catch { read_sdc $source } message]} { handoff_stop "$source: $message" }

# IDLE CLOCK PORTS
# A clock port that this mode leaves without a clock, while another mode's
# constraints (OTHER_SDCS) clock it, would be an input without a constraint
# for the integrator. Such a port gets the other mode's clock, written at the
# end of the file, but only when that clock then times no path here: the
# mode's case analysis must stop it at its root mux. A clock that would time
# a path stops the run, since only the constraints can say how.
set idle_clocks {}
if {[info exists ::env(OTHER_SDCS)]} {
  foreach other $::env(OTHER_SDCS) {
    if {![file readable $other]} { handoff_stop "OTHER_SDCS: no file $other" }
    set other_file [open $other]
    set other_text [read $other_file]
    close $other_file
    foreach line [split $other_text \n] {
      if {![regexp {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+([^]\s]+)\]\s*$} $line -> name period port]} continue
      if {[string first {$} $line] >= 0} continue
      set port_object [get_ports -quiet $port]
      if {[llength $port_object] != 1} { handoff_stop "$other: no port $port" }
      if {[llength [get_clocks -quiet $name]]} continue
      set clocked 0
      foreach clock [all_clocks] {
        foreach clock_source [get_property $clock sources] {
          if {[get_full_name $clock_source] eq $port} { set clocked 1 }
        }
      }
      if {$clocked} continue
      create_clock -name $name -period $period $port_object
      set_propagated_clock [get_clocks $name]
      lappend idle_clocks [list $name [string trim $line] [file tail $other]]
    }
  }
}
foreach entry $idle_clocks {
  set clock [get_clocks [lindex $entry 0]]
  foreach direction {-from -to} {
    if {[llength [find_timing_paths $direction $clock -path_delay min_max -group_path_count 1]]} {
      handoff_stop "[lindex $entry 0] would time paths in this mode; the constraints must say how"
    }
  }
}

proc handoff_chosen {clock} {
  set found {}
  foreach key [array names ::clock_arrival::chosen "$clock,*"] {
    lappend found [string range $key [string length "$clock,"] end]
  }
  return $found
}

proc handoff_ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# The words that replace one call of at_mean_arrival, with a comment that
# gives the mean at each corner and the chosen register's distance from it.
proc handoff_budget {variable clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set chosen [handoff_chosen $name]
  set lines {}
  if {![llength $chosen]} {
    lappend lines "# $name had no propagated register in this mode, so the budgets count from its edge."
    lappend lines "set $variable \[list -clock $name\]"
    return $lines
  }
  if {[llength $chosen] > 1} { handoff_stop "$name took more than one reference pin: $chosen" }
  set label [lindex $chosen 0]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $label]]
  if {[llength $pin] != 1 || [get_full_name $pin] ne $label} { handoff_stop "reference pin $label is not found again by its name" }
  set rising [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name]
  set figures {}
  set off 0.0
  dict for {corner mean} $means {
    lappend figures "[handoff_ns $mean] ns $corner"
    set off [expr {max($off, abs([dict get $rising $corner] - $mean))}]
  }
  set macros [expr {[llength [::clock_arrival::macros]] ? ", macros left out" : ""}]
  lappend lines "# at_mean_arrival $name: the budgets count from the mean arrival of $name at the [dict size $pins] registers"
  lappend lines "# that it reaches in this mode$macros ([join $figures {, }]). The register"
  lappend lines "# nearest that mean at every corner is $label, at most [format %.1f [expr {$off * 1e12}]] ps from it."
  lappend lines "# After the tree the helper also propagates every clock."
  lappend lines "set_propagated_clock \[all_clocks\]"
  lappend lines "set $variable \[list -clock $name -reference_pin \[get_pins {[string map {[ \\[ ] \\]} $label]}\]\]"
  return $lines
}

# WRITE
# Every line of the constraints is copied but the helper's: its source line
# goes, and each budget is written out. Any other use of the helper would
# leave the integrator a file that does not read, so it stops the run.
set input [open $source]
set text [read $input]
close $input
set design [expr {[info exists ::env(DB)] && $::env(DB) ne "" ? $::env(DB) : $::env(NETLIST)}]
set lines [list \
  "# Generated by flow/lib/handoff_sdc.tcl from $source, on $design" \
  "# with corners [join $corners {, }]. Edit the constraints and generate it again." \
  "# The reference pins are register clock pins of that layout."]
set budgets 0
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} continue
  if {[regexp {^\s*set\s+(\S+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> variable clock]} {
    lappend lines {*}[handoff_budget $variable $clock]
    incr budgets
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff|^\s*source\s} $line]} {
    handoff_stop "line not written out: $line"
  }
  lappend lines $line
}
if {!$budgets} { handoff_stop "$source has no budget from at_mean_arrival" }
if {[llength $idle_clocks]} {
  lappend lines "" "# IDLE CLOCK PORTS" \
    "# Clock ports that this mode does not use, clocked as the other modes' constraints clock" \
    "# them, so that no input is left without a constraint. The case analysis on test_mode" \
    "# stops each at its root mux: no path starts or ends at these clocks on this layout, and" \
    "# the chip may run or stop them in this mode."
  foreach entry $idle_clocks {
    lappend lines "[lindex $entry 1]  ;# as in [lindex $entry 2]"
  }
}
set output [open $::env(OUT).new w]
puts $output [join $lines \n]
close $output
file rename -force $::env(OUT).new $::env(OUT)
puts "handoff_sdc: $::env(OUT) with $budgets budgets"
