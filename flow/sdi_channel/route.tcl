# CLOCK LAYERS
# Clock nets stay on Metal4 and Metal5, whose resistance is a quarter of the
# lower layers', as the tree was built for.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
