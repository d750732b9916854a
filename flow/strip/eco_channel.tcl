# AHB CHANNEL NETS ON M5
# Sourced by the repair round (flow/common/eco.tcl, ECO_PRE_ROUTE_TCL) after
# its incremental global route and before detailed routing.
#
# The nets that cross the AHB channel between tiles 3 and 4 run about 150 um
# from the AHB rows at its north end to the band. On M3 (36 ohm/um) such a
# wire from a BUFx16f gave 398 ps of slew against 320 ps at SS (net17209 in
# strip-signoff-4); on M5 (19 ohm/um) none of the 59 nets that took it missed.
# The global router's 95% cut of M3 in the channel (global_route.tcl) does
# not move nets that it routed before: the incremental reroute only takes
# nets that the repair changed, and detailed routing follows each other net's
# stored guides, so 21 of about 85 nets kept their M3 guides through every
# repair round (strip-route-5, eco3).
#
# Here every net that crosses the channel loses its wires, each of its
# guides on M3 that spans the channel's middle is replaced by guides of the
# same box on M4 and M5, and its ends keep M3 for the turn into the rows and
# the band. An M3 obstruction over the channel's middle keeps detailed routing
# off M3 there; eco_post_route removes it after routing, so that the
# database, DEF and GDS carry no trace of it.

source [file join [file dirname [info script]] ahb_rows.tcl]

proc channel_nets {} {
    set block [ord::get_db_block]
    lassign [ahb_rows_box] rows_x0 rows_y0 rows_x1 rows_y1
    set band_top [expr {round($::env(STRIP_BAND_HEIGHT) * [$block getDbUnitsPerMicron])}]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set north 0
        set south 0
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            if {[$box yMin] >= $rows_y0} { incr north }
            if {[$box yMax] <= $band_top} { incr south }
        }
        if {$north && $south} { lappend nets $net }
    }
    return $nets
}

proc channel_middle {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set west [$block findInst u_tile_3]
    set east [$block findInst u_tile_4]
    lassign [ahb_rows_box] rows_x0 rows_y0 rows_x1 rows_y1
    set band_top [expr {round($::env(STRIP_BAND_HEIGHT) * $dbu)}]
    # A few gcells at either end stay open on M3 for the turns
    set end [expr {round($::env(STRIP_CHANNEL_M3_END) * $dbu)}]
    return [list [[$west getBBox] xMax] [expr {$band_top + $end}] [[$east getBBox] xMin] [expr {$rows_y0 - $end}]]
}

set channel_block [ord::get_db_block]
set channel_tech [ord::get_db_tech]
set channel_m3 [$channel_tech findLayer M3]
set channel_m4 [$channel_tech findLayer M4]
set channel_m5 [$channel_tech findLayer M5]
lassign [channel_middle] mid_x0 mid_y0 mid_x1 mid_y1

set channel_moved 0
set channel_guides 0
set channel_unguided {}
set channel_list [channel_nets]
foreach net $channel_list {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set guides [$net getGuides]
    if {![llength $guides]} { lappend channel_unguided [$net getName]; continue }
    set moved 0
    foreach guide $guides {
        if {[$guide getLayer] ne $channel_m3} continue
        set box [$guide getBox]
        # Any M3 guide that reaches into the channel's middle
        if {[$box xMin] >= $mid_x1 || [$box xMax] <= $mid_x0} continue
        if {[$box yMin] >= $mid_y1 || [$box yMax] <= $mid_y0} continue
        set congested [$guide isCongested]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        odb::dbGuide_destroy $guide
        foreach layer [list $channel_m4 $channel_m5] {
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
            incr channel_guides
        }
        # What lies beyond the middle stays on M3, for the turns at the ends
        if {$y0 < $mid_y0} {
            odb::dbGuide_create $net $channel_m3 $channel_m3 [odb::new_Rect $x0 $y0 $x1 $mid_y0] $congested
        }
        if {$y1 > $mid_y1} {
            odb::dbGuide_create $net $channel_m3 $channel_m3 [odb::new_Rect $x0 $mid_y1 $x1 $y1] $congested
        }
        set moved 1
    }
    incr channel_moved $moved
}
if {[llength $channel_unguided]} {
    utl::error FLW 977 "AHB channel: nets without guides: [join $channel_unguided]"
}
set channel_obstruction [odb::dbObstruction_create $channel_block $channel_m3 $mid_x0 $mid_y0 $mid_x1 $mid_y1]
set channel_line "AHB channel: [llength $channel_list] nets to route again, $channel_moved moved off M3 ($channel_guides guides on M4 and M5), M3 obstructed over [expr {$mid_x0 / 1000.0}] [expr {$mid_y0 / 1000.0}] [expr {$mid_x1 / 1000.0}] [expr {$mid_y1 / 1000.0}] while routing"
puts $channel_line
if {[info exists report]} { puts $report $channel_line }

proc eco_post_route {} {
    global channel_obstruction
    odb::dbObstruction_destroy $channel_obstruction
    puts "AHB channel: M3 obstruction removed after routing"
}
