source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# CLOCK WIRES
# The platform's clock figure is close to Metal2's. The flow routes clock nets
# on Metal4 and Metal5, so the tree is estimated with those layers.
set_wire_rc -clock -layers {Metal4 Metal5}
