set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef [file dirname [info script]]/sdi_channel.lef

# NETLIST
# Four partitions of the stand-in abstract, CHANNEL um apart along the south
# edge of the core, and a strip of 16 rows above them that the registers fill
# to 50%.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row 3.78
set margin_x 4.8
set margin_y 3.78
set channel $::env(CHANNEL)
set core_width [expr {4 * 120 + 3 * $channel}]
set flop [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set flop_area [expr {double([$flop getWidth]) * [$flop getHeight] / $dbu / $dbu}]
set strip_rows 16
set cells [expr {int(0.49 * $core_width * $strip_rows * $row / $flop_area)}]
set partition_rows [expr {int(ceil(200.0 / $row))}]
set core_height [expr {($partition_rows + $strip_rows) * $row}]

set netlist [open $::env(OUT).v w]
puts $netlist "module sdi_gateway (core_clk);\n  input core_clk;"
for {set i 0} {$i < 4} {incr i} { puts $netlist "  sdi_channel u_channel$i (.core_clk(core_clk));" }
for {set i 0} {$i < $cells} {incr i} { puts $netlist "  sg13g2_dfrbpq_1 register_$i (.CLK(core_clk));" }
puts $netlist "endmodule"
close $netlist
read_verilog $::env(OUT).v
link_design sdi_gateway

# FLOORPLAN
set block [ord::get_db_block]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
for {set i 0} {$i < 4} {incr i} {
  set inst [$block findInst u_channel$i]
  $inst setLocation [expr {round(($margin_x + $i * (120 + $channel)) * $dbu)}] [expr {round($margin_y * $dbu)}]
  $inst setPlacementStatus FIRM
}
set x [expr {round($margin_x * $dbu)}]
set y [expr {round(($margin_y + $partition_rows * $row) * $dbu)}]
for {set i 0} {$i < $cells} {incr i} {
  set inst [$block findInst register_$i]
  if {$x + [$flop getWidth] > round(($margin_x + $core_width) * $dbu)} {
    set x [expr {round($margin_x * $dbu)}]
    set y [expr {$y + [$flop getHeight]}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [$flop getWidth]}]
}
write_db $::env(OUT)
