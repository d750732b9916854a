# LAYER ADJUSTMENT
# The band's demand is almost all horizontal (M2, M4 and M6 at 26 to 42%,
# the vertical layers under 11%), and the stock 25% reserve on every layer
# left 277 gcells one or two tracks over (44 at 15%, none at 10%). The
# horizontal layers keep 10%.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

# AHB CHANNEL
# The AHB port's wires run about 165 um south in the channel between tiles 3
# and 4, where there are no rows for repeaters. Left alone, the global
# router puts most of its inputs on M3 (36 ohm/um against 19 on M5 and 12.5
# on M7), and the slew at the band's input buffers reaches 0.50 ns against
# 0.32 ns. M3 in the channel, from the band to the AHB rows at its north end
# (ahb_rows.tcl), keeps 5% of its capacity, so that these wires take M5 and
# M7; the pins, their stubs and the buffers in the rows lie above the region.
# Rerouted nets can still take that 5%, but with none left a repair round
# ended with more slew pins, so the build keeps 5%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_tile [$block findInst u_tile_3]
set east_tile [$block findInst u_tile_4]
if {$west_tile eq "NULL" || $east_tile eq "NULL"} {
    utl::error FLW 972 "AHB channel: tiles u_tile_3 and u_tile_4 not found"
}
source [file join [file dirname [info script]] ahb_rows.tcl]
set channel [list [expr {double([[$west_tile getBBox] xMax]) / $dbu}] [expr {double([[$west_tile getBBox] yMin]) / $dbu}] \
                  [expr {double([[$east_tile getBBox] xMin]) / $dbu}] [expr {double([lindex [ahb_rows_box] 1]) / $dbu}]]
set_global_routing_region_adjustment $channel -layer M3 -adjustment 0.95
puts "AHB channel: M3 capacity cut by 95% over $channel"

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
