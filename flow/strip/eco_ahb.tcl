# AHB CHANNEL DRIVERS
# The nets that cross the AHB channel run about 165 um between the AHB rows
# at its north end and the band. repair_design sizes their drivers on
# global-route estimates to BUFx2 to BUFx4, which once routed give up to
# about 500 ps of slew against 320 ps at SS. Every buffer
# that drives such a net, a net with pins both in the AHB rows and in the
# band, is set to BUFx16f of its own threshold voltage ahead of the repair:
# with about 0.5 kohm of drive the wire's own delay dominates, some 180 ps of
# slew even on M3.
source [file join [file dirname [info script]] ahb_rows.tcl]
set block [ord::get_db_block]
lassign [ahb_rows_box] rows_x0 rows_y0 rows_x1 rows_y1
set band_top [expr {round($::env(STRIP_BAND_HEIGHT) * [$block getDbUnitsPerMicron])}]
set resized 0
set kept 0
set channel_held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set north 0
    set south 0
    set driver NULL
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {[$box yMin] >= $rows_y0} { incr north }
        if {[$box yMax] <= $band_top} { incr south }
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {!$north || !$south || $driver eq "NULL"} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master -> flavour]} { incr kept; continue }
    lappend channel_held $net
    set target "BUFx16f_ASAP7_75t_$flavour"
    if {$master eq $target} continue
    replace_cell [$driver getName] $target
    incr resized
}
puts "AHB channel: $resized buffers driving channel nets set to BUFx16f, $kept channel nets driven by other cells left to the repair"
# The repairs leave these nets as sized here: a buffer that repair_design
# puts on one can stand only in the AHB rows or the band, not along the
# channel. They are released once the repairs are done, before the changed
# nets are routed again.
foreach net $channel_held { $net setDoNotTouch 1 }
puts "AHB channel: [llength $channel_held] buffered channel nets held from the repairs"
proc eco_post_repair {} {
    global channel_held
    foreach net $channel_held { $net setDoNotTouch 0 }
    puts "AHB channel: [llength $channel_held] channel nets released after the repairs"
}
