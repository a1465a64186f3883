proc hold_stop {message} {
  puts "hold classes: cannot run: $message"
  exit 2
}

# LIBRARIES AND DATABASE
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIBS) {
    if {![file readable $library]} { hold_stop "no Liberty file $library" }
    read_liberty -corner $corner $library
  }
}
if {![file readable $::env(DB)]} { hold_stop "no database $::env(DB)" }
read_db $::env(DB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(LEVEL)} { hold_stop "$::env(DB) holds [$block getName], not $::env(LEVEL)" }

# CONSTRAINTS AND WIRES
# Extracted parasitics where they are given, each with the divider of its own
# file, and wires estimated from the placement otherwise.
source $::env(PROJECT_DIR)/flow/lib/parasitics.tcl
if {![file readable $::env(SDC)]} { hold_stop "no constraints $::env(SDC)" }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF_SLOW) ne ""} {
  foreach corner {slow fast} {
    set spef $::env(SPEF_[string toupper $corner])
    if {![file readable $spef]} { hold_stop "no parasitics $spef" }
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
  source [file dirname [info script]]/annotation.tcl
  lassign [annotation_gaps] unannotated partial
  if {$partial eq ""} { hold_stop "no parasitic annotation report" }
  if {[llength $unannotated] || $partial} {
    hold_stop "[llength $unannotated] drivers of nets without parasitics ([lrange $unannotated 0 4]) and $partial partly annotated"
  }
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

# CLASSES
# One line a buffer, with the class of the worst hold path through it in this
# mode at both corners, as the flow's hold report gives it. A path into or out
# of a partition starts or ends on a pin of its timing model, which has no
# clock pin of its own, so it is a port path of the top, as in the top's hold
# stage.
source $::env(PROJECT_DIR)/flow/lib/hold_report.tcl
rename hold_path_class hold_path_class_of_cells
proc hold_path_class {path} {
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[$pin is_top_level_port]} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
        && ![regexp {^RM_IHP} [get_property [$pin instance] ref_name]]} { return port }
  }
  return [hold_path_class_of_cells $path]
}

# A session under the flow's constraints classes only the buffers that no
# sign-off mode times, named in BUFFERS.
set chosen {}
if {[info exists ::env(BUFFERS)] && $::env(BUFFERS) ne ""} {
  if {![file readable $::env(BUFFERS)]} { hold_stop "no buffer list $::env(BUFFERS)" }
  foreach name [split [string trim [read [open $::env(BUFFERS)]]] \n] { dict set chosen $name 1 }
}

# Timing is updated in full before any path is searched. Under the flow
# constraints a first find_timing_paths -through crashed OpenROAD on run27's
# top.
report_worst_slack -min

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {![hold_is_buffer $name]} continue
  if {[dict size $chosen] && ![dict exists $chosen $name]} continue
  set paths [find_timing_paths -through [get_pins $name/X] -path_delay min -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts $out [format "buffer %s %.4f %s %.4f %s %s" $name $area [hold_path_class $path] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  } else {
    puts $out [format "buffer %s %.4f unmatched - - -" $name $area]
  }
}
puts $out [format "cells %.4f %s %s" $cell_area $::env(MODE) $wires]
close $out
puts [format "hold classes: %s, mode %s, %.0f um2 of standard cells, %s wires" $::env(LEVEL) $::env(MODE) $cell_area $wires]

# SRAM INPUT PADDING
# Every SRAM data, address and enable pin with hold buffers or planned delay
# cells ahead of it, with the setup slack at the slow corner and the worst
# hold slack of the path that runs through them.
if {[info exists ::env(SRAM_OUT)] && $::env(SRAM_OUT) ne ""} {
  set out [open $::env(SRAM_OUT) w]
  set macros 0
  foreach inst [$block getInsts] {
    if {![regexp {^RM_IHP} [[$inst getMaster] getName]]} continue
    incr macros
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^A_(DIN|ADDR)\[|^A_(MEN|WEN|REN)$} $pin]} continue
      set cells {}
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![hold_is_buffer [[$driver getInst] getName]]} break
        lappend cells [[$driver getInst] getName]
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {![llength $cells]} continue
      # A path search frees the paths of the one before, so each is read at once.
      set name [$inst getName]/$pin
      set setup_slack -
      set start -
      set hold_slack -
      set setup [find_timing_paths -to [get_pins $name] -path_delay max -corner slow -group_path_count 1]
      if {[llength $setup]} {
        set setup_slack [format %.4f [get_property [lindex $setup 0] slack]]
        set start [get_full_name [get_property [lindex $setup 0] startpoint]]
      }
      set hold [find_timing_paths -to [get_pins $name] -path_delay min -group_path_count 1]
      if {[llength $hold]} { set hold_slack [format %.4f [get_property [lindex $hold 0] slack]] }
      puts $out "pin $name [llength $cells] $setup_slack $hold_slack $start [join $cells ,]"
    }
  }
  puts $out "macros $macros $::env(MODE)"
  close $out
}
