# SIZE FROM SYNTHESIS
# Utilization counts cells and macros over the core. Flops are counted at
# the size of their scan twins, since the swap comes right after this step.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
        incr flop_count
    }
}

set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set margin $::env(TILE_CORE_MARGIN)
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]

# OUTLINE
# The strip is 8 W + 7 channels + 2 end margins wide and band + H + north
# margin high, so its aspect A fixes the tile's core as wc = (A/8) hc + K,
# with K = (A (2 margin + band + north) - 16 margin - 2 end - 7 channel) / 8.
# With wc hc equal to the core area this is a quadratic in hc.
set aspect $::env(STRIP_ASPECT)
set channel $::env(STRIP_CHANNEL)
set end_margin $::env(STRIP_END_MARGIN)
set band $::env(STRIP_BAND_HEIGHT)
set north $::env(STRIP_NORTH_MARGIN)
set slope [expr {$aspect / 8.0}]
set offset [expr {($aspect * (2 * $margin + $band + $north) - 16 * $margin - 2 * $end_margin - 7 * $channel) / 8.0}]
set core_height [expr {(sqrt($offset * $offset + 4 * $slope * $core_area) - $offset) / (2 * $slope)}]
set core_width [expr {$core_area / $core_height}]

# The width is rounded up to 0.432 um, the common multiple of the site width
# and the M5 pitch, so tiles abut on both grids in the strip. The height is
# rounded up to two rows, so the top row ends on the same rail as the bottom.
set die_width [expr {0.432 * ceil(($core_width + 2 * $margin) / 0.432 - 1e-6)}]
set die_height [expr {0.54 * ceil(($core_height + 2 * $margin) / 0.54 - 1e-6)}]
set strip_width [expr {8 * $die_width + 7 * $channel + 2 * $end_margin}]
set strip_height [expr {$band + $die_height + $north}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set built_core [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "Tile sizing: cells %.1f um2 (%d flops, %.1f um2 for scan), macros %.1f um2, core %.1f um2 at %.0f%%" \
    $cell_area $flop_count $scan_growth $macro_area $core_area [expr {$utilization * 100}]]
puts [format "Tile outline: core %.2f x %.2f um solves %.1f um2 at a strip aspect of %.1f (K = %.3f um)" \
    $core_width $core_height $core_area $aspect $offset]
puts [format "Tile die %.3f x %.3f um, starting utilization %.1f%%, strip %.3f x %.3f um at %.2f to 1" \
    $die_width $die_height [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $built_core}] \
    $strip_width $strip_height [expr {$strip_width / $strip_height}]]

set sizing [open $::env(REPORTS_DIR)/floorplan_sizing.rpt w]
puts $sizing "utilization_pct $::env(TILE_UTILIZATION)"
puts $sizing "cell_area_um2 $cell_area"
puts $sizing "scan_growth_um2 $scan_growth"
puts $sizing "macro_area_um2 $macro_area"
puts $sizing "die_um $die_width $die_height"
puts $sizing "strip_um $strip_width $strip_height"
close $sizing
