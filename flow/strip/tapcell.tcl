# ROWS
# Only the band holds rows. The rows above it, over the tiles, the channels
# between them and the north margin, are removed before the taps go in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_top [expr {round(($::env(STRIP_BAND_HEIGHT)) * $dbu)}]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $band_top} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "Strip rows: $removed rows above the band removed, [llength [$block getRows]] left"

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
