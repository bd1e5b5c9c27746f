# Layers and capacity for global routing
# The lane routes up to Metal5. Clock nets above the final buffer level keep
# to Metal4 and Metal5, and Metal2 gives up the largest share to pin access.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
