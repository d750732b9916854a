# SIZE FROM THE TILE
# Eight tiles at a pitch of the tile width plus one channel, end margins
# west and east, the spine band below and a margin above. The core holds the
# band's rows and the tiles; rows above the band are removed at tapcell.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster tse_tile]
if {$tile eq "NULL"} { utl::error FLW 940 "No tse_tile abstract is loaded" }
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

set channel $::env(STRIP_CHANNEL)
set end_margin $::env(STRIP_END_MARGIN)
set band $::env(STRIP_BAND_HEIGHT)
set north $::env(STRIP_NORTH_MARGIN)
set die_width [expr {2 * $end_margin + 8 * $tile_width + 7 * $channel}]
set die_height [expr {$band + $tile_height + $north}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $end_margin 1.08 [expr {$die_width - $end_margin}] [expr {$band + $tile_height}]]
puts [format "Strip die %.3f x %.3f um (%.2f to 1), tile %.3f x %.3f um at a pitch of %.3f um, band %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $tile_width $tile_height [expr {$tile_width + $channel}] $band]

# A tile sized for another outline still builds, since a scratch tile must
# place too, but check_floorplan fails it.
set aspect_error [expr {abs($die_width / $die_height / $::env(STRIP_ASPECT) - 1.0)}]
if {$aspect_error > 0.03} {
    utl::warn FLW 944 [format "Strip aspect %.2f to 1 is %.1f%% off the outline's %s" \
        [expr {$die_width / $die_height}] [expr {100 * $aspect_error}] $::env(STRIP_ASPECT)]
}
