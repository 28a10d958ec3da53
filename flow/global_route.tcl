# Global routing capacity by layer

# Metal2 holds most pin access and Metal3 the rest, so both keep more room than the upper layers.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
