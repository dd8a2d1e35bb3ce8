# Global routing reserve per layer

# Reserve more of the crowded lower layers for detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
# Metal5 keeps no reserve: over the standing macros the grid's via stacks already take about
# half its tracks, and that is where the global route overflowed
set_global_routing_layer_adjustment Metal5 0.0

# Let detailed routing start with the last Metal5 overflows
# About 25 remain where the macro grid's via stacks leave no Metal5 track at all beside a history
# bank's pin edge (global route 6). The detailed router sees the real obstructions there.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"
