# The global router is given M8 with no capacity. With M7 as its top layer it
# gives M7 no capacity over a block whose obstructions reach M6, so on top-6
# every net between partitions went round them through the channels. With M8
# above it, M7 over the partitions is open. Detailed routing stays on M2 to M7
# (route_layers.tcl).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M8 1.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
