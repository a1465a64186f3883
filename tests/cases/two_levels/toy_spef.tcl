read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design $::env(MODULE)

# NETS
# Each net a star of 10 ohm arms with 1 fF at every node, as the extractor
# writes a flat block. The top's nets end at the partitions' pins, as they do
# in its layout.
set nodes {}
foreach port [get_ports *] {
  set way [expr {[get_property $port direction] eq "input" ? "I" : "O"}]
  dict lappend nodes [get_full_name $port] [list [get_full_name $port] "*P [get_full_name $port] $way"]
}
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    set node [string map {/ :} [get_full_name $pin]]
    set way [expr {[get_property $pin direction] eq "output" ? "O" : "I"}]
    dict lappend nodes [get_full_name $net] [list $node "*I $node $way"]
  }
}

set out [open $::env(SPEF) w]
puts $out "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$::env(MODULE)\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $out "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $out "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
dict for {name connections} $nodes {
  puts $out "*D_NET $name [format %.4f [expr {0.001 * ([llength $connections] + 1)}]]\n*CONN"
  foreach node $connections { puts $out [lindex $node 1] }
  puts $out "*CAP\n1 $name:1 0.001"
  set i 1
  foreach node $connections { puts $out "[incr i] [lindex $node 0] 0.001" }
  puts $out "*RES"
  set i 0
  foreach node $connections { puts $out "[incr i] $name:1 [lindex $node 0] 10" }
  puts $out "*END\n"
}
close $out
