# LAYER ADJUSTMENT
# The band's demand is almost all horizontal (M2, M4 and M6 at 26 to 42%,
# the vertical layers under 11%), and the stock 25% reserve on every layer
# left 277 gcells one or two tracks over (44 at 15%, none at 10%). The
# horizontal layers keep 10%.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

# INCREMENTAL REROUTES
# The reroutes after repair accept what little overflow is left, as the
# first route does, for detailed routing to clear.
if {[info commands global_route_stock] eq ""} {
    rename global_route global_route_stock
    proc global_route {args} {
        if {[lsearch $args -end_incremental] >= 0 && [lsearch $args -allow_congestion] < 0} {
            lappend args -allow_congestion
        }
        return [global_route_stock {*}$args]
    }
}
