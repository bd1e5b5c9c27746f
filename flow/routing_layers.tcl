# Layers and capacity for global routing
# Clock nets above the final buffer level keep to Metal4 and Metal5. Metal2
# carries most pin access, so it gives up the largest share to detailed
# routing.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
