# Tile k stands at position k from the west, on the band, in R0 so that
# every tile's pins face the band at the same offsets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster tse_tile]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set pitch [expr {$tile_width + $::env(STRIP_CHANNEL)}]
set x0 [expr {double([[$block getDieArea] xMin]) / $dbu + $::env(STRIP_END_MARGIN)}]
set y [expr {double([[$block getDieArea] yMin]) / $dbu + $::env(STRIP_BAND_HEIGHT)}]

set placed 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile} {
        if {[[$inst getMaster] isBlock]} { utl::error FLW 941 "Macro [$inst getName] is no tile" }
        continue
    }
    if {![regexp {^u_tile_([0-7])$} [$inst getName] -> k]} {
        utl::error FLW 942 "Tile instance [$inst getName] is not u_tile_0 to u_tile_7"
    }
    place_macro -macro_name [$inst getName] -location [list [expr {$x0 + $k * $pitch}] $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 8} { utl::error FLW 943 "Found $placed tiles, not 8" }
puts [format "Strip tiles: 8 placed at a pitch of %.3f um" $pitch]
