# The top's global-route layers and capacity margins, sourced by the floorplan
# and by tile_diodes.tcl; margins from trials G1 and G2 (runs/records/g2.rst).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
