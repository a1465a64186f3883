proc flat_stop {message} {
  puts "flat: cannot run: $message"
  exit 2
}

proc flat_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { flat_stop "$name is not set" }
  if {![file readable $::env($name)]} { flat_stop "$name: no file $::env($name)" }
  return $::env($name)
}

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
if {$corner ni {slow fast}} { flat_stop "corner '$corner' is neither slow nor fast" }
set suffix [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
set libraries [list $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib]
foreach macro $::env(MACROS) { lappend libraries $::env(MACRO_LIBS)/${macro}_[lindex $suffix 1].lib }
foreach library $libraries {
  if {![file readable $library]} { flat_stop "no Liberty file $library" }
  if {[catch { read_liberty $library } message]} { flat_stop "$library: $message" }
}

# NETLISTS
# The partition is linked as its netlist, never as its timing model, so its
# module must be found and no black box may be made.
set top sdi_gateway
foreach name {PARTITION_NETLIST TOP_NETLIST} {
  set netlist [flat_file $name]
  if {[catch { read_verilog $netlist } message]} { flat_stop "$netlist: $message" }
}
if {[catch { link_design -no_black_boxes $top } message] || ![string is true -strict $message]} {
  flat_stop "link of $top failed: $message"
}

set partitions {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "sdi_channel"} { lappend partitions [get_full_name $inst] }
}
set partitions [lsort $partitions]
if {$partitions ne {u_channel0 u_channel1 u_channel2 u_channel3}} { flat_stop "partition instances '$partitions'" }
foreach name $partitions {
  if {[[get_cells $name] is_leaf]} { flat_stop "$name is linked as a leaf cell, not as the partition's netlist" }
}

# PARASITICS
# The partition's parasitics are read once for each instance, under its path.
set corner_key [string toupper $corner]
set top_spef [flat_file TOP_SPEF_$corner_key]
set partition_spef [flat_file PARTITION_SPEF_$corner_key]
foreach name $partitions {
  if {[catch { read_spef -path $name $partition_spef } message]} { flat_stop "$partition_spef under $name: $message" }
}
if {[catch { read_spef $top_spef } message]} { flat_stop "$top_spef: $message" }
source [file dirname [info script]]/spef_join.tcl
set joined_spef $::env(WORK)/joined_$corner.spef
if {[catch { spef_join $top_spef $partition_spef $partitions $joined_spef } joined]} { flat_stop "joining the boundary nets: $joined" }
if {[catch { read_spef $joined_spef } message]} { flat_stop "$joined_spef: $message" }
puts "flat: $joined nets joined across the partition boundary"

# Every driver of a net must carry parasitics, or the level whose names
# failed to match would be timed without wires.
source [file dirname [info script]]/annotation.tcl
lassign [annotation_gaps] unannotated partial
if {$partial eq ""} { flat_stop "no parasitic annotation report" }
if {[llength $unannotated] || $partial} {
  flat_stop "[llength $unannotated] drivers of nets without parasitics ([lrange $unannotated 0 4]) and $partial partly annotated"
}

# CONSTRAINTS
# The SDC counts port budgets from the mean arrival of the built tree, which
# the flat session measures over the registers of both levels.
set mode $::env(MODE)
set sdc [flat_file SDC]
set ::clock_tree_built 1
if {[catch { read_sdc $sdc } message]} { flat_stop "$sdc: $message" }
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# A register that two clocks reach would mean that the case analysis of the
# mode does not reach into the partitions as it does at their own level.
sta::worst_slack_cmd max
set twice 0
foreach pin [all_registers -clock_pins] {
  set clocks {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] && $clock ni $clocks} { lappend clocks $clock }
  }
  $paths finish
  if {[llength $clocks] > 1} {
    if {$twice < 5} { puts "flat: [get_full_name $pin] takes [join $clocks {, }]" }
    incr twice
  }
}
if {$twice} { flat_stop "$twice register clock pins take more than one clock in mode $mode" }

puts [format "flat: %s with %s, %d instances, mode %s, corner %s" $top [join $partitions " "] \
  [llength [get_cells -hierarchical *]] $mode $corner]
