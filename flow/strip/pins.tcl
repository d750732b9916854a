# The AHB port enters on M7 at the north edge above tiles 3 and 4 and runs
# straight south over them into the band. Everything else is on the south
# edge of the band on M5: the log port, clock, resets and scan controls at
# the centre, and each tile's scan pins below that tile.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_xlo [expr {double([$die xMin]) / $dbu}]
set die_xhi [expr {double([$die xMax]) / $dbu}]
set die_ylo [expr {double([$die yMin]) / $dbu}]
set die_yhi [expr {double([$die yMax]) / $dbu}]
set centre [expr {($die_xlo + $die_xhi) / 2.0}]

set tile [[ord::get_db] findMaster tse_tile]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set pitch [expr {$tile_width + $::env(STRIP_CHANNEL)}]
set first_tile [expr {$die_xlo + $::env(STRIP_END_MARGIN)}]

source [file join [file dirname [info script]] ../common/pin_rows.tcl]

# AHB PORT
set ahb_west [concat ahb_hsel [bus ahb_htrans 1] ahb_hwrite [bus ahb_hsize 2] ahb_hready [bus ahb_haddr 16] [bus ahb_hwdata 31] rst_ahb_n]
set ahb_east [concat ahb_hreadyout ahb_hresp [bus ahb_hrdata 31]]
set ahb_from [expr {$first_tile + 3 * $pitch + 10.0}]
set ahb_to [expr {$first_tile + 4 * $pitch + $tile_width - 10.0}]
set ahb_middle [expr {($ahb_from + $ahb_to) / 2.0}]
place_row $ahb_west $ahb_from [expr {$ahb_middle - 0.5}] $die_yhi M7 0.016 0.064
place_row clk_ahb [expr {$ahb_middle - 0.5}] [expr {$ahb_middle + 0.5}] $die_yhi M7 0.016 0.064
place_row $ahb_east [expr {$ahb_middle + 0.5}] $ahb_to $die_yhi M7 0.016 0.064

# CENTRE OF THE SOUTH EDGE
# The clock root is at the centre, with the log port on either side.
set zone 45.0
set centre_west [concat [bus log_data 127 64] log_valid scan_in\[64\] scan_out\[64\] scan_in\[65\] scan_out\[65\] rst_core_n scan_en]
set centre_east [concat test_mode scan_in\[66\] scan_out\[66\] scan_in\[67\] scan_out\[67\] log_ready [bus log_data 63 0]]
place_row $centre_west [expr {$centre - $zone}] [expr {$centre - 0.5}] $die_ylo M5 0.012 0.048
place_row clk_core [expr {$centre - 0.5}] [expr {$centre + 0.5}] $die_ylo M5 0.012 0.048
place_row $centre_east [expr {$centre + 0.5}] [expr {$centre + $zone}] $die_ylo M5 0.012 0.048

# TILE CHAINS
# Tile k's chains 8k to 8k+7 leave below the tile, clear of the centre.
for {set k 0} {$k < 8} {incr k} {
    set tile_from [expr {$first_tile + $k * $pitch + 5.0}]
    set tile_to [expr {$first_tile + $k * $pitch + $tile_width - 5.0}]
    if {$tile_to > $centre - $zone && $tile_from < $centre - $zone} { set tile_to [expr {$centre - $zone - 2.0}] }
    if {$tile_from < $centre + $zone && $tile_to > $centre + $zone} { set tile_from [expr {$centre + $zone + 2.0}] }
    set middle [expr {($tile_from + $tile_to) / 2.0}]
    set pins {}
    for {set chain [expr {8 * $k}]} {$chain < 8 * $k + 8} {incr chain} {
        lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    place_row $pins [expr {$middle - 16.0}] [expr {$middle + 16.0}] $die_ylo M5 0.012 0.048
}

check_pins_placed
