# Global routing resources

# Keep a light uniform reserve here, since the placer reads it too
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# Route signals on Metal2 to Metal5 only
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
