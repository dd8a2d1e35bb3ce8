# Global routing reserve per layer

# Reserve more of the crowded lower layers for detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
# Metal5 keeps no reserve: over the standing macros the grid's via stacks already take about
# half its tracks, and that is where the global route overflowed
set_global_routing_layer_adjustment Metal5 0.0
