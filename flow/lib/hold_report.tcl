# HOLD BUFFER REPORT
# Every hold buffer by the class of the worst hold path through it: macro
# (to or from an SRAM pin), port, scan (into a scan input or lockup latch),
# crossing (between two clock trees) or local. Buffers added by repair_timing
# are named hold*, the planned SRAM delay cells sram_hold*.
source $::env(PROJECT_DIR)/flow/lib/scan.tcl

proc hold_is_buffer {name} {
  return [regexp {(^|/)(hold|sram_hold)[0-9_]+$} $name]
}

proc hold_path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  foreach pin [list $start $end] {
    if {![$pin is_top_level_port] && [regexp {^RM_IHP} [get_property [$pin instance] ref_name]]} { return macro }
  }
  if {[$start is_top_level_port] || [$end is_top_level_port]} { return port }
  set end_cell [get_property [$end instance] ref_name]
  set end_pin [get_property $end lib_pin_name]
  if {$end_pin eq "SCD" || [regexp {^sg13g2_dll} $end_cell]} { return scan }
  set roots {}
  foreach pin [list $start $end] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock_pin [expr {[regexp {^sg13g2_dll} [[$inst getMaster] getName]] ? "GATE_N" : "CLK"}]
    lappend roots [scan_clock_root [$inst findITerm $clock_pin]]
  }
  if {[lindex $roots 0] ne [lindex $roots 1]} { return crossing }
  return local
}

proc hold_report {out} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set classes {macro 0 port 0 scan 0 crossing 0 local 0 unmatched 0}
  set areas $classes
  set count 0
  set lines {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {![hold_is_buffer $name]} continue
    incr count
    set output [get_pins $name/X]
    set paths [find_timing_paths -through $output -path_delay min -group_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set class [hold_path_class $path]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
    } else {
      set class unmatched
      set start -
      set end -
      set slack -
    }
    dict incr classes $class
    dict set areas $class [expr {[dict get $areas $class] + $area}]
    lappend lines [format "%-9s %-24s %8s  %s -> %s" $class $name $slack $start $end]
  }
  set total 0.0
  dict for {class area} $areas { set total [expr {$total + $area}] }
  set file [open $out w]
  puts $file [format "hold buffers %d, %.0f um2 of %.0f um2 standard-cell area (%.2f%%)" \
    $count $total $cell_area [expr {100.0 * $total / $cell_area}]]
  dict for {class number} $classes {
    set area [dict get $areas $class]
    puts $file [format "  %-9s %6d cells %9.0f um2 %6.2f%%" $class $number $area [expr {100.0 * $area / $cell_area}]]
  }
  puts $file ""
  puts $file [format "%-9s %-24s %8s  %s" class buffer slack "path"]
  foreach line $lines { puts $file $line }
  close $file
  return [list $count $total $cell_area]
}
