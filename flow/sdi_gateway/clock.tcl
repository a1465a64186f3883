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

# PASS-THROUGH STAGES
# Each fs_pass stage hangs on a buffer of its own under the fs_clk root, so
# that the tree builder never puts registers of both stages into one leaf. On
# the root net it did so for the stages' arrays along the north band, and the
# west branch could then not be padded past the east stage (run30, run32).
set block [ord::get_db_block]
set fs_root [$block findNet fs_clk_root]
if {$fs_root eq "NULL"} { error "no net fs_clk_root" }
set fs_buffer [[ord::get_db] findMaster sg13g2_buf_16]
foreach side {west east} {
  set sinks {}
  set x 0
  set y 0
  foreach iterm [$fs_root getITerms] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {![regexp "^u_fs_pass\\.u_fs_stage_$side/" $name] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lappend sinks $iterm
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  if {[llength $sinks] != 136} { error "fs_pass $side stage: [llength $sinks] registers on fs_clk_root, not 136" }
  set net [odb::dbNet_create $block fs_clk_$side]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $fs_buffer fs_clk_${side}_buffer]
  [$buffer findITerm A] connect $fs_root
  [$buffer findITerm X] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$x / 136}] [expr {$y / 136}]
  $buffer setPlacementStatus PLACED
  puts "fs_pass $side stage: 136 registers on fs_clk_$side"
}
