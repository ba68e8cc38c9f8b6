# The bands are sparse in cells and carry the long buses along the strip on
# Metal3 and Metal5, the two free horizontal layers, so Metal3 is held back
# less than in the partition. Metal2 keeps most of its reserve for pin access.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
