# PIN SIDES
# The SDI ports, their word clocks and resets face the SerDes row on the south
# edge. Everything else faces the top-level strip on the north edge.
set south_pins {}
set north_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^(sdi_rx_data|sdi_rx_valid|sdi_tx_data|rx_wclk$|tx_wclk$|rst_rx_n$|rst_tx_n$)} $name]} {
    lappend south_pins $name
  } elseif {$name ne "core_clk"} {
    lappend north_pins $name
  }
}
set_io_pin_constraint -region bottom:* -pin_names $south_pins
set_io_pin_constraint -region top:* -pin_names $north_pins

# CORE CLOCK PIN
# core_clk enters above the registers' centre of mass, which lies near the
# east edge of the SRAM column, so that the trunk down to the south band is
# no longer than the partition's height.
set register_x 0.0
set registers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set register_x [expr {$register_x + $x}]
  incr registers
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set clock_x [expr {round($register_x / $registers / $dbu)}]
set_io_pin_constraint -region top:[expr {$clock_x - 10}]-[expr {$clock_x + 10}] -pin_names core_clk
