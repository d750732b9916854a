# ROWS
# The band holds the rows, and the AHB channel's north end a few more for the
# port's buffers (ahb_rows.tcl). The rows above the band, over the tiles, the
# channels between them and the north margin, are removed before the taps
# go in; the AHB rows are cut from them first.
source [file join [file dirname [info script]] ahb_rows.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_top [expr {round(($::env(STRIP_BAND_HEIGHT)) * $dbu)}]
set core_rows [$block getRows]
set ahb_rows [ahb_rows_create]
set removed 0
foreach row $core_rows {
    if {[[$row getBBox] yMax] > $band_top} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "Strip rows: $removed rows above the band removed, $ahb_rows AHB rows made, [llength [$block getRows]] left"

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
