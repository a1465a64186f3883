set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/${sram}_typ_1p20V_25C.lib

# NETLIST
# A chain of FLOPS registers from data_in to data_out, with a hold buffer
# (named as repair_timing names them) ahead of each of the first BUFFERS
# registers. The first buffer is on a port path, the others between
# registers of one clock. A register takes scan_en, through a hold buffer
# with CONTROL=1, and STRAY=1 adds a hold buffer that drives nothing. With
# SRAM=N an SRAM's A_MEN is driven by a register through N delay cells.
set flops $::env(FLOPS)
set buffers $::env(BUFFERS)
set control [expr {[info exists ::env(CONTROL)] && $::env(CONTROL)}]
set stray [expr {[info exists ::env(STRAY)] && $::env(STRAY)}]
set sram_cells [expr {[info exists ::env(SRAM)] ? $::env(SRAM) : 0}]
set netlist [open $::env(OUT).v w]
puts $netlist "module sdi_channel (core_clk, scan_en, data_in, data_out);\n  input core_clk;\n  input scan_en;\n  input data_in;\n  output data_out;"
puts $netlist "  wire reset_n;\n  sg13g2_tiehi tie (.L_HI(reset_n));"

# TEST CONTROL AND STRAY BUFFER
set enable scan_en
if {$control} {
  puts $netlist "  wire held_enable;\n  sg13g2_dlygate4sd3_1 hold_90 (.A(scan_en), .X(held_enable));"
  set enable held_enable
}
puts $netlist "  wire enable_q;\n  sg13g2_dfrbpq_1 control_register (.CLK(core_clk), .D($enable), .RESET_B(reset_n), .Q(enable_q));"
if {$stray} {
  puts $netlist "  wire stray_out;\n  sg13g2_dlygate4sd3_1 hold_91 (.A(data_in), .X(stray_out));"
}

# SRAM
if {$sram_cells} {
  puts $netlist "  wire enable_0;\n  sg13g2_dfrbpq_1 sram_register (.CLK(core_clk), .D(data_in), .RESET_B(reset_n), .Q(enable_0));"
  for {set i 0} {$i < $sram_cells} {incr i} {
    puts $netlist "  wire enable_[expr {$i + 1}];\n  sg13g2_dlygate4sd3_1 sram_hold_$i (.A(enable_$i), .X(enable_[expr {$i + 1}]));"
  }
  puts $netlist "  $sram u_macro (.A_CLK(core_clk), .A_MEN(enable_$sram_cells));"
}

# REGISTER CHAIN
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
initialize_floorplan -die_area {0 0 1000 500} -core_area {10 10 990 490} -site CoreSite

# PLACEMENT
# Cells in rows from the core's corner, so that wires can be estimated, and
# the SRAM above them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x [expr {10 * $dbu}]
set y [expr {round(10.08 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setLocation [expr {100 * $dbu}] [expr {250 * $dbu}]
    $inst setPlacementStatus FIRM
    continue
  }
  set width [[$inst getMaster] getWidth]
  if {$x + $width > 990 * $dbu} {
    set x [expr {10 * $dbu}]
    set y [expr {$y + [[$inst getMaster] getHeight]}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + $width}]
}
write_db $::env(OUT)
