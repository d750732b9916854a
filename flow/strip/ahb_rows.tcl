# AHB REPEATER ROWS
# The AHB port's pins are on the north edge in the channel between tiles 3
# and 4, and its logic is in the band, about 165 um south. With rows only in
# the band, each input's first buffer would stand at the band's edge and the
# port's driver would drive the whole channel wire, about 300 to 500 ps of
# slew against 320 ps at SS, since the driver's own resistance into the
# wire's 30 to 37 fF is as large a part of the delay as the wire's. A few rows at the channel's north end hold
# the port's buffers next to its pins, so that a buffer that the flow sizes
# drives the channel wire. The rows are kept clear through global placement
# and take only the port's buffers, which are moved there before repair.
#
# Procedures shared by tapcell.tcl (rows), band_stages.tcl (placement
# blockage) and band_release.tcl (buffers).

proc ahb_rows_box {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set west [$block findInst u_tile_3]
    set east [$block findInst u_tile_4]
    if {$west eq "NULL" || $east eq "NULL"} {
        utl::error FLW 973 "AHB rows: tiles u_tile_3 and u_tile_4 not found"
    }
    set inset [expr {round($::env(STRIP_AHB_ROWS_INSET) * $dbu)}]
    set site_width [expr {round(0.054 * $dbu)}]
    set row_height [expr {round(0.27 * $dbu)}]
    set top [[$block getCoreArea] yMax]
    set x0 [expr {[[$west getBBox] xMax] + $inset}]
    set x1 [expr {[[$east getBBox] xMin] - $inset}]
    set y0 [expr {$top - $::env(STRIP_AHB_ROWS) * $row_height}]
    if {$x1 - $x0 < 10 * $site_width} { utl::error FLW 974 "AHB rows: the channel leaves no room for rows" }
    return [list $x0 $y0 $x1 $top]
}

# Rows over the box, cut from the core rows that tapcell.tcl would remove
proc ahb_rows_create {} {
    set block [ord::get_db_block]
    lassign [ahb_rows_box] x0 y0 x1 y1
    set made 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
        set site [$row getSite]
        set width [$site getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set x [expr {$origin_x + $width * int(ceil(double($x0 - $origin_x) / $width))}]
        set sites [expr {($x1 - $x) / $width}]
        odb::dbRow_create $block "AHB_ROW_$made" $site $x $origin_y [$row getOrient] HORIZONTAL $sites $width
        incr made
    }
    if {$made != $::env(STRIP_AHB_ROWS)} {
        utl::error FLW 975 "AHB rows: $made rows made, $::env(STRIP_AHB_ROWS) wanted"
    }
    return $made
}

# The band's rows alone, for the scripts that lay out the band
proc band_rows {} {
    set block [ord::get_db_block]
    set band_top [expr {round($::env(STRIP_BAND_HEIGHT) * [$block getDbUnitsPerMicron])}]
    set rows {}
    foreach row [$block getRows] {
        if {[[$row getBBox] yMax] <= $band_top} { lappend rows $row }
    }
    return $rows
}

# A hard placement blockage keeps global placement out of the rows
proc ahb_rows_block {} {
    set block [ord::get_db_block]
    lassign [ahb_rows_box] x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    puts "AHB rows: kept clear through global placement"
}

proc ahb_rows_unblock {} {
    set block [ord::get_db_block]
    lassign [ahb_rows_box] x0 y0 x1 y1
    set removed 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] == $x0 && [$box yMin] == $y0 && [$box xMax] == $x1 && [$box yMax] == $y1} {
            odb::dbBlockage_destroy $blockage
            incr removed
        }
    }
    if {$removed != 1} { utl::error FLW 976 "AHB rows: $removed placement blockages found over the rows, not 1" }
}

# The buffer that buffer_ports put on each AHB port (clk_ahb has none) moves
# to the rows below its pin; legalization sets it on a site.
proc ahb_rows_place_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [ahb_rows_box] x0 y0 x1 y1
    set row_height [expr {round(0.27 * $dbu)}]
    set moved 0
    set missing {}
    set unread {}
    set level 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(ahb_|rst_ahb_n)} $name]} continue
        set net [$bterm getNet]
        # An input that the logic does not read (ahb_htrans[0]) has no buffer
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            lappend unread $name
            continue
        }
        set buffer NULL
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[regexp {^BUF} [$master getName]] && [llength [$net getITerms]] == 1} { set buffer [$iterm getInst] }
        }
        if {$buffer eq "NULL"} { lappend missing $name; continue }
        set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
        set width [[$buffer getMaster] getWidth]
        set x [expr {max($x0, min($x1 - $width, $pin_x - $width / 2))}]
        set y [expr {$y1 - $row_height * (1 + $level % $::env(STRIP_AHB_ROWS))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr level
        incr moved
    }
    if {[llength $missing]} {
        utl::error FLW 977 "AHB rows: no port buffer on [llength $missing] AHB ports: [lrange $missing 0 9]"
    }
    puts "AHB rows: $moved port buffers moved to the rows at the channel's north end; unread, so unbuffered: $unread"
}
