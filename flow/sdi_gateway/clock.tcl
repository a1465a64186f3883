source $::env(PROJECT_DIR)/flow/lib/clock_hang.tcl
set ::clock_unhooked {}

# PARTITION CLOCK PINS
# The tree builder would take each partition's core_clk pin as one more sink
# at the top's register arrival, although the registers behind it come about
# the partition's own insertion later. The pins are taken off the root net
# here and get a trunk of their own after the tree (clock_repair.tcl).
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    clock_unhook [$inst getName] core_clk
  }
}
puts "partition clock pins unhooked: [llength $::clock_unhooked]"
