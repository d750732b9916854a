# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TILE SUPPLY PINS
# Sign-off's IR analysis hangs each tile's current on the midpoint of each of
# its M6 supply straps, which is the tile's centre line. The M7 column, the M8
# straps and the M9 pins below are lined up on those straps and that line.
proc strap_centres {master pin} {
    set centres {}
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    return [lsort -integer $centres]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster tse_tile]
set tile_0 [[$block findInst u_tile_0] getBBox]
set tile_1 [[$block findInst u_tile_1] getBBox]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]

set tile_pitch [expr {double([$tile_1 xMin] - [$tile_0 xMin]) / $dbu}]
set pin_box [[$tile findMTerm VSS] getBBox]
set centre_in_tile [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set centre [expr {double([$tile_0 xMin]) / $dbu + $centre_in_tile}]

set vss_straps [strap_centres $tile VSS]
set vdd_straps [strap_centres $tile VDD]
set pin_pitch [expr {double([lindex $vss_straps 1] - [lindex $vss_straps 0]) / $dbu}]
set pair_middle [expr {(double([$tile_0 yMin]) + ([lindex $vss_straps 0] + [lindex $vdd_straps 0]) / 2.0) / $dbu}]
if {[lindex $vss_straps 0] > [lindex $vdd_straps 0] || $pin_pitch < 5.2} {
    utl::error FLW 945 "The tile's M6 supply straps no longer come in VSS-VDD pairs at least 5.2 um apart"
}

# BAND AND MESH
# The band has the tile's rails and M5/M6 straps, and M7 straps that land on
# them. The M7 pattern fixes the AHB pin slots (pins.tcl).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0

# One M8 pair over each pair of the tile's M6 straps, VSS below, with the
# 1.0 um gap centred between the two M6 straps, so that M7 runs at most
# 0.5 um from a V6 array to a V7 array. M8 and M9 straps 1 um wide or more
# need 1.0 um of spacing.
set m8_offset [format %.3f [expr {fmod($pair_middle - 1.3 - $core_y, $pin_pitch)}]]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $pin_pitch -offset $m8_offset -starts_with GROUND

# Nine M9 pairs a tile pitch, one pair astride each tile's centre line with
# VDD to the west, over the M7 column.
set m9_pitch [format %.3f [expr {$tile_pitch / 9}]]
set m9_offset [format %.3f [expr {fmod($centre - 1.3 - $core_x, $m9_pitch)}]]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $m9_pitch -offset $m9_offset -starts_with POWER

# V6 cuts 0.08 um apart both ways keep the deck's 45 nm spacing and put 21
# cuts in a 0.544 x 0.288 um crossing. The V8 pitch of 0.114 um keeps the
# GDS clean.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# M7 pairs every 10.8 um, centred 5.4 um either side of the centre line,
# take the current that the tile draws along its straps. The column of four
# straps a rail between them, 0.544 um wide and 0.072 um apart, puts a strap
# of each rail within 0.31 um of the centre line and a second within 0.93 um
# on the other side.
define_pdn_grid -name tiles -macro -cells tse_tile -voltage_domains CORE -grid_over_boundary
set pairs_offset [format %.3f [expr {fmod($centre_in_tile - 5.4, 10.8) - 0.368}]]
set column_offset [format %.3f [expr {$centre_in_tile - 2.156}]]
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset $pairs_offset -starts_with GROUND
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.072 -pitch 1.232 -offset $column_offset \
    -number_of_straps 4 -starts_with GROUND
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid tiles -layers {M7 M8}
