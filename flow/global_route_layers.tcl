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
# bank's pin edge (global route 6). The detailed router sees the real obstructions there. The
# incremental routes after each repair take the same allowance, or they stop on those overflows.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"
# Leave antenna repair to the detailed-route stage, since the global-route repair's own
# incremental route stops on those overflows (GRT-0232 in global route 7)
unset -nocomplain ::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
if {[info commands ::stock_global_route] eq ""} {
    rename ::global_route ::stock_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args} {
            lappend args -allow_congestion
        }
        ::stock_global_route {*}$args
    }
}

# Let legalization after the global-route repair move a cell up to 1000 um across and 200 um up
# Repair puts wire buffers where a long net crosses the northeast column or a bank, and the
# nearest free row can then be more than 240 um away across (DPL-0036 in global route 6).
if {[info commands ::stock_detailed_placement] eq ""} {
    rename ::detailed_placement ::stock_detailed_placement
    proc ::detailed_placement {args} {
        ::stock_detailed_placement -max_displacement {1000 200} {*}$args
    }
}
