set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# NETLIST
# A chain of FLOPS registers from data_in to data_out, with a hold buffer
# (named as repair_timing names them) ahead of each of the first BUFFERS
# registers. The first buffer is on a port path, the others between
# registers of one clock.
set flops $::env(FLOPS)
set buffers $::env(BUFFERS)
set netlist [open $::env(OUT).v w]
puts $netlist "module sdi_channel (core_clk, data_in, data_out);\n  input core_clk;\n  input data_in;\n  output data_out;"
puts $netlist "  wire reset_n;\n  sg13g2_tiehi tie (.L_HI(reset_n));"
set previous data_in
for {set i 0} {$i < $flops} {incr i} {
  set d $previous
  if {$i < $buffers} {
    puts $netlist "  wire held_$i;\n  sg13g2_dlygate4sd3_1 hold$i (.A($previous), .X(held_$i));"
    set d held_$i
  }
  set q [expr {$i == $flops - 1 ? "data_out" : "q_$i"}]
  if {$q ne "data_out"} { puts $netlist "  wire $q;" }
  puts $netlist "  sg13g2_dfrbpq_1 register_$i (.CLK(core_clk), .D($d), .RESET_B(reset_n), .Q($q));"
  set previous $q
}
puts $netlist "endmodule"
close $netlist

read_verilog $::env(OUT).v
link_design sdi_channel
initialize_floorplan -die_area {0 0 200 200} -core_area {10 10 190 190} -site CoreSite

# PLACEMENT
# Cells in rows from the core's corner, so that wires can be estimated.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x [expr {10 * $dbu}]
set y [expr {round(10.08 * $dbu)}]
foreach inst [$block getInsts] {
  set width [[$inst getMaster] getWidth]
  if {$x + $width > 190 * $dbu} {
    set x [expr {10 * $dbu}]
    set y [expr {$y + [[$inst getMaster] getHeight]}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + $width}]
}
write_db $::env(OUT)
