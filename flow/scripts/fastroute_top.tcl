# Signals route on Metal2 to Metal5. Over the top's SRAMs only Metal5 is
# open, and every net of the sample buffer's pin channels leaves by one of the
# channels' two ends, so the horizontal layers bind there. Metal2 keeps 30%
# back for pin access and Metal4 10%. Metal3 keeps 5% and Metal5, which holds
# no pin of the block's cells, none: with 15% and 10%, trial CB1's global
# route (codebook at the band's top) ended 136 gcells over by one horizontal
# track at the column's ends; on its clock-tree database, with 10% and 5%,
# none at the end (trial G1, 31 s, 12 over at the 15th extra iteration), and with 5%
# and 0%, none (trial G2, 22 s, 5 over at the 15th), the margin kept for the repair
# at global route that follows (runs/records/g2.rst). The floorplan sources
# this file, and so does the step before global routing (tile_diodes.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
