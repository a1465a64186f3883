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
# core_clk enters above the registers' centre of mass, but no further west
# than just past the SRAM column, since no vertical layer crosses an SRAM and
# the trunk down to the south band has to run east of the column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set register_x 0.0
set registers 0
set column_east 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { set column_east [expr {max($column_east, [[$inst getBBox] xMax])}] }
  if {![string match sg13g2_sdf* [$master getName]]} continue
  lassign [$inst getLocation] x y
  set register_x [expr {$register_x + $x}]
  incr registers
}
set clock_x [expr {round(max($register_x / $registers, $column_east + 15 * $dbu) / $dbu)}]
set_io_pin_constraint -region top:[expr {$clock_x - 5}]-[expr {$clock_x + 5}] -pin_names core_clk
