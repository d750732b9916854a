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
set die_height $::env(TILE_DIE_HEIGHT)
set core_height [expr {$die_height - 2 * $margin}]
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]

# The die width is a whole number of 0.432 um steps, the common multiple of
# the site width and the M5 pitch, so tiles abut on both grids in the strip.
set die_width [expr {0.432 * ceil(($core_area / $core_height + 2 * $margin) / 0.432)}]
if {[info exists ::env(TILE_DIE_WIDTH)] && $::env(TILE_DIE_WIDTH) ne ""} {
    set die_width $::env(TILE_DIE_WIDTH)
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "Tile sizing: cells %.1f um2 (%d flops, %.1f um2 for scan), macros %.1f um2, core %.1f um2 at %.0f%%" \
    $cell_area $flop_count $scan_growth $macro_area $core_area [expr {$utilization * 100}]]
puts "Tile die $die_width x $die_height um, core area $::env(CORE_AREA)"

set sizing [open $::env(REPORTS_DIR)/floorplan_sizing.rpt w]
puts $sizing "utilization_pct $::env(TILE_UTILIZATION)"
puts $sizing "cell_area_um2 $cell_area"
puts $sizing "scan_growth_um2 $scan_growth"
puts $sizing "macro_area_um2 $macro_area"
puts $sizing "die_um $die_width $die_height"
close $sizing
