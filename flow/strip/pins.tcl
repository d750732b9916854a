# The AHB port enters at the north edge in the channel between tiles 3
# and 4 and runs south in it into the band. Everything else is on the south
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
# The global router takes the layer just above a block's highest obstruction
# as a transition layer and, where that is the top routing layer, leaves it
# no capacity over the block. The tile's abstract obstructs M1 to M6 and the
# strip routes to M7, so wires over the tiles on M7 overflow in every
# gcell. The port uses every
# other track of M3, M5 and M7 in the channel instead, clear of the tiles'
# edges and of the strip's M5 and M7 straps (pdn.tcl: M5 pairs 0.312 um wide
# every 5.4 um from 0.3 um, M7 pairs 1.28 um wide every 10.8 um centred
# 2.0 um from the core's west edge).
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set channel_west [expr {$first_tile + 3 * $pitch + $tile_width + 0.5}]
set channel_east [expr {$first_tile + 4 * $pitch - 0.5}]
set straps {M5 {0.3 0.312 5.4} M7 {1.728 1.28 10.8}}
set slots {}
foreach {layer offset track} {M3 0.009 0.036 M5 0.012 0.048 M7 0.016 0.064} {
    set x [expr {$offset + $track * ceil(($channel_west - $offset) / $track)}]
    while {$x <= $channel_east} {
        set clear 1
        if {[dict exists $straps $layer]} {
            lassign [dict get $straps $layer] strap_offset strap_width strap_pitch
            set from [expr {$core_west + $strap_offset}]
            set phase [expr {fmod($x - $from + 100 * $strap_pitch, $strap_pitch)}]
            if {$phase < $strap_width + 0.2 || $phase > $strap_pitch - 0.2} { set clear 0 }
        }
        if {$clear} { lappend slots [list $x $layer $track] }
        set x [expr {$x + 2 * $track}]
    }
}
set slots [lsort -real -index 0 $slots]
set ahb_pins [concat ahb_hsel [bus ahb_htrans 1] ahb_hwrite [bus ahb_hsize 2] ahb_hready [bus ahb_haddr 16] \
    [bus ahb_hwdata 31] rst_ahb_n clk_ahb ahb_hreadyout ahb_hresp [bus ahb_hrdata 31]]
if {[llength $slots] < [llength $ahb_pins]} {
    utl::error FLW 905 "The channel between tiles 3 and 4 has [llength $slots] pin tracks for [llength $ahb_pins] AHB pins"
}
set step [expr {double([llength $slots]) / [llength $ahb_pins]}]
set index 0
foreach pin $ahb_pins {
    lassign [lindex $slots [expr {int($index * $step)}]] x layer track
    place_pin -pin_name $pin -layer $layer -location [list $x $die_yhi] -pin_size [list [expr {$track / 2.0}] 0.384] \
        -force_to_die_boundary
    incr index
}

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
