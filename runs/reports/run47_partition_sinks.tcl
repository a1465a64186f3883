# Generator of run47_partition_sinks.txt: the latest rising core_clk arrival
# at each register clock pin and SRAM A_CLK of the routed partition, timed
# alone on its extracted slow parasitics in func, to find what spreads its
# tree. Run with: BUILD=<build folder> sta -no_splash -threads 2 -exit this file
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $build/sdi_channel/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $build/signoff/sdi_channel/layout/final.v
link_design sdi_channel
read_spef $build/signoff/sdi_channel/parasitics/slow_1p08V_125C.spef
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../../constraints/sdi_channel.func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
proc latest {pin} {
  set vertex [lindex [$pin vertices] 0]
  set time ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne "core_clk"} continue
    set t [expr {[$path arrival] * 1e9}]
    if {$time eq "" || $t > $time} { set time $t }
  }
  $paths finish
  return $time
}
set rows {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![regexp {^sg13g2_(sdf|df|dll)} [get_property [$pin instance] ref_name]]} continue
  set t [latest $pin]
  if {$t ne ""} { lappend rows [list $t [get_full_name $pin]] }
}
set rows [lsort -real -index 0 $rows]
puts [format "registers: %d, from %.3f ns (%s) to %.3f ns (%s)" [llength $rows] \
  [lindex $rows 0 0] [lindex $rows 0 1] [lindex $rows end 0] [lindex $rows end 1]]
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $sram] {
    if {[get_property $pin lib_pin_name] ne "A_CLK"} continue
    puts [format "sram: %-40s %.3f ns" [get_full_name $pin] [latest $pin]]
  }
}
set bins [dict create]
foreach row $rows { dict incr bins [format %.1f [expr {floor([lindex $row 0] * 10) / 10.0}]] }
foreach bin [lsort -real [dict keys $bins]] { puts [format "registers from %s ns: %d" $bin [dict get $bins $bin]] }
