# Capacity for global routing
# Every wire between the south and north halves crosses the middle macro row
# through its gaps and the passages beside it, where the macros and the lanes
# leave only Metal2 and Metal4 upright, and after the tree the clock and the
# hold buffers crowd them. Metal2 and Metal3 therefore give up less than in
# the block. The placement keeps the block's values, which it read at the
# floorplan.
set_global_routing_layer_adjustment Metal2 $::env(L4_GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(L4_GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
