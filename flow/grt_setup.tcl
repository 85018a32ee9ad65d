# Global-route layers and adjustments, shared by the route and repair stages.
# Metal2 keeps most of its tracks for pin access and Metal3 half of them,
# which more than halves the detailed route on this kit.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
