# WIRE FIGURES
# The platform's figures give Metal5 half the capacitance of the other layers,
# wires five times the resistance, and 2 ohm vias. Extracted with the kit's
# rules, our routed partition (run09) gave the figures below, fitted over
# 44,350 nets, and the technology LEF gives 20 ohm a via cut. Sign-off scales
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, so every
# corner that the flow defines gets the same. The platform's figures had left
# long nets 23% lighter than sign-off's, and the route stage's +0.03 ns came
# out at -0.87 ns once extracted.
set wire_resistance 4.40e-4
set wire_capacitance {Metal2 1.667e-4 Metal3 1.724e-4 Metal4 1.744e-4 Metal5 1.767e-4}
set via_resistance {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3}

foreach name [sta::scenes] {
  set scale [expr {[string match *fast* $name] ? 0.88 : [string match *typ* $name] ? 1.0 : 1.12}]
  set_layer_rc -corner $name -layer Metal1 -resistance 8.4e-4 -capacitance 1e-10
  dict for {layer capacitance} $wire_capacitance {
    set_layer_rc -corner $name -layer $layer -resistance $wire_resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  dict for {via resistance} $via_resistance {
    set_layer_rc -corner $name -via $via -resistance $resistance
  }

  # Placement estimates take the mean of the signal layers, and the clock
  # runs on Metal4 and Metal5.
  set_wire_rc -corner $name -signal -layers {Metal2 Metal3 Metal4 Metal5}
  set_wire_rc -corner $name -clock -layers {Metal4 Metal5}
}
