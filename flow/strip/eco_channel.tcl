# AHB CHANNEL NETS ON M7
# Sourced by the repair round (flow/common/eco.tcl, ECO_PRE_ROUTE_TCL) after
# its incremental global route and before detailed routing.
#
# The nets that cross the AHB channel between tiles 3 and 4 run about 150 to
# 165 um from the AHB rows at its north end to the band, with no repeater
# between. On M3 (36 ohm/um) such a wire from a BUFx16f gives about 400 ps
# of slew against 320 ps at SS. The global router's 95% cut of M3 in the
# channel (global_route.tcl) does not move nets that it routed before, since
# the incremental reroute only takes nets that the repair changed and
# detailed routing follows each other net's stored guides.
#
# Here every net that crosses the channel loses its wires, and its vertical
# guides through the channel's middle are replaced as set out below. An M3
# obstruction over the channel's middle keeps detailed routing off M3 there;
# eco_post_route removes it after routing, so that the database, DEF and GDS
# carry no trace of it.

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

# The channel's width on a layer, less the strip's supply straps on it and
# STRIP_CHANNEL_STRAP_GAP um either side, since a lane next to a strap breaks
# the V6 cut spacing against the strap's vias.
proc channel_lanes {layer} {
    set block [ord::get_db_block]
    lassign [channel_middle] x0 y0 x1 y1
    set gap [expr {round($::env(STRIP_CHANNEL_STRAP_GAP) * [$block getDbUnitsPerMicron])}]
    set cuts {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} continue
                if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
                lappend cuts [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
            }
        }
    }
    set lanes {}
    set from $x0
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_x0 cut_x1
        if {$cut_x0 > $from} { lappend lanes $from $cut_x0 }
        set from [expr {max($from, $cut_x1)}]
    }
    if {$from < $x1} { lappend lanes $from $x1 }
    return $lanes
}

set channel_block [ord::get_db_block]
set channel_tech [ord::get_db_tech]
set channel_m3 [$channel_tech findLayer M3]
set channel_m4 [$channel_tech findLayer M4]
set channel_m5 [$channel_tech findLayer M5]
lassign [channel_middle] mid_x0 mid_y0 mid_x1 mid_y1

# Each net's guides are cut at the channel's middle, and the middle gets
# lanes as wide as the channel: on M7 (12.5 ohm/um) for the longest nets,
# those whose pins lie STRIP_CHANNEL_M7_SPAN um apart or more, and on M4 and
# M5 (19 ohm/um) for the others, with M3 to M6 (M3 and M4) at either end of
# the middle for the vias. On M5 the longest nets end just over 320 ps at
# SS, and the channel holds about 70 free M7 tracks beside the strip's M7
# straps, too few for every net. The guides inside the middle go whole,
# whatever their layer, since an M2 jog left there without its M3 stops
# detailed routing (DRT-0229).
set dbu [$channel_block getDbUnitsPerMicron]
set m7_span [expr {round($::env(STRIP_CHANNEL_M7_SPAN) * $dbu)}]
set joint [expr {round(1.0 * $dbu)}]
set channel_m6 [$channel_tech findLayer M6]
set channel_m7 [$channel_tech findLayer M7]
set channel_m7_nets 0
set channel_moved 0
set channel_guides 0
set channel_unguided {}
set channel_list [channel_nets]
foreach net $channel_list {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set guides [$net getGuides]
    if {![llength $guides]} { lappend channel_unguided [$net getName]; continue }
    set low 1e12
    set high -1e12
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
    }
    set on_m7 [expr {$high - $low >= $m7_span}]
    foreach guide $guides {
        set layer [$guide getLayer]
        set box [$guide getBox]
        if {[$box xMin] >= $mid_x1 || [$box xMax] <= $mid_x0} continue
        if {[$box yMin] >= $mid_y1 || [$box yMax] <= $mid_y0} continue
        set congested [$guide isCongested]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        odb::dbGuide_destroy $guide
        # What lies beyond the middle keeps its layer, for the turns at the ends
        if {$y0 < $mid_y0} {
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $mid_y0] $congested
        }
        if {$y1 > $mid_y1} {
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $mid_y1 $x1 $y1] $congested
        }
    }
    if {$on_m7} {
        set lanes [list $channel_m7]
        set joints [list $channel_m3 $channel_m4 $channel_m5 $channel_m6]
        incr channel_m7_nets
    } else {
        set lanes [list $channel_m4 $channel_m5]
        set joints [list $channel_m3]
    }
    foreach layer $lanes {
        foreach {lane_x0 lane_x1} [channel_lanes $layer] {
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $lane_x0 [expr {$mid_y0 - $joint}] $lane_x1 [expr {$mid_y1 + $joint}]] 0
            incr channel_guides
        }
    }
    foreach y [list $mid_y0 $mid_y1] {
        foreach layer $joints {
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $mid_x0 [expr {$y - $joint}] $mid_x1 [expr {$y + $joint}]] 0
            incr channel_guides
        }
    }
    incr channel_moved
}
if {[llength $channel_unguided]} {
    utl::error FLW 977 "AHB channel: nets without guides: [join $channel_unguided]"
}
set channel_obstruction [odb::dbObstruction_create $channel_block $channel_m3 $mid_x0 $mid_y0 $mid_x1 $mid_y1]
set channel_line "AHB channel: [llength $channel_list] nets to route again through new lanes, $channel_m7_nets of them on M7 ($channel_guides new guides), M3 obstructed over [expr {$mid_x0 / 1000.0}] [expr {$mid_y0 / 1000.0}] [expr {$mid_x1 / 1000.0}] [expr {$mid_y1 / 1000.0}] while routing"
puts $channel_line
if {[info exists report]} { puts $report $channel_line }

proc eco_post_route {} {
    global channel_obstruction
    odb::dbObstruction_destroy $channel_obstruction
    puts "AHB channel: M3 obstruction removed after routing"
}
