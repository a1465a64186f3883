# Clock insertion and skew of a built tree at one corner, for every clock of
# the SDC: the latest rising arrival at each register clock pin and, for
# core_clk, each SRAM clock pin.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set suffix [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
  typ {typ_1p20V_25C typ_1p20V_25C}
} $corner]
define_corners $corner
read_liberty $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib
foreach macro $::env(MACROS) {
  read_liberty $::env(MACRO_LIBS)/${macro}_[lindex $suffix 1].lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/lib/parasitics.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
source flow/lib/clock_hang.tcl

set out [open $::env(OUT) a]
puts $out [format "%-10s %-6s %-9s %6s %7s %7s %7s %7s" [file rootname [file tail $::env(SDC)]] $corner clock sinks min mean max skew]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set pins {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[regexp {^sg13g2_(sdf|df|dll)} [get_property [$pin instance] ref_name]]} { lappend pins [get_full_name $pin] }
  }
  if {$name in {core_clk scan_clk}} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} { lappend pins [$inst getName]/A_CLK }
    }
  }
  set times [lmap pin $pins { clock_pin_arrival $pin $name }]
  if {![llength $times]} continue
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $out [format "%-10s %-6s %-9s %6d %7.3f %7.3f %7.3f %7.3f" "" "" $name [llength $times] \
    $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
}
close $out
