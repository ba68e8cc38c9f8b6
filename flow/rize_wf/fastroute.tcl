# The bands are sparse in cells but carry the long buses along the strip on
# Metal3 and Metal5, the two free horizontal layers. At the centre of the north
# band about 290 nets cross a cut against some 210 tracks at the partition's
# reserves, so above Metal2 little is held back.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.05

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
