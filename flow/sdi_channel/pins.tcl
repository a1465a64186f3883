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
  } else {
    lappend north_pins $name
  }
}
set_io_pin_constraint -region bottom:* -pin_names $south_pins
set_io_pin_constraint -region top:* -pin_names $north_pins
