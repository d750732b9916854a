# Memory placement follows the layer loop. The posterior stack stands on
# the west edge with its pins facing east, the V2C stack mirrors it across
# the datapath column, and the check-node state with the decision history
# stands in that column between them. The six 128x64 SRAMs stand in two
# columns of three on the east side, pins facing the channel between the
# columns, which holds the capture and table logic. Every macro keeps its
# pins on a vertical edge, so only R0 (pins west) and MY (pins east) occur.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xlo [expr {double([$core xMin]) / $dbu}]
set core_ylo [expr {double([$core yMin]) / $dbu}]
set core_xhi [expr {double([$core xMax]) / $dbu}]
set core_yhi [expr {double([$core yMax]) / $dbu}]

# Macros of one master whose instance path holds the unit's name
proc memories {master_name unit count} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match "*$unit*" [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != $count} {
        utl::error FLW 920 "Expected $count $master_name in $unit, found [llength $names]"
    }
    return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

# Macros from the bottom up at x, one above the other with a gap
proc stack {insts x y orientation gap} {
    foreach inst $insts {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set y [expr {$y + double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron] + $gap}]
    }
}

set posterior [memories fakeregfile_32x46 u_post 5]
set fifo [memories fakeregfile_32x46 u_v2c 5]
set state [memories fakeregfile_128x64 u_cnstate 1]
set history [memories fakeregfile_64x64 u_hist 1]
set capture [memories fakeram7_128x64 u_capbuf 4]
set table [memories fakeram7_128x64 u_table 2]

set placed [concat $posterior $fifo $state $history $capture $table]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
        utl::error FLW 921 "Macro [$inst getName] belongs to no unit of the tile floorplan"
    }
}

# STACKS
# Gaps of four rows between stacked macros keep room for the supply straps
# and the pin access of the lower macro's top pins.
set gap 1.08
set regfile_width 6.08
set stack_height [expr {5 * 16.8 + 4 * $gap}]
set stack_y [expr {$core_yhi - 1.08 - $stack_height}]
set datapath_width [expr {0.36 * ($core_xhi - $core_xlo)}]
stack $posterior $core_xlo $stack_y MY $gap
set fifo_x [expr {$core_xlo + $regfile_width + $datapath_width}]
stack $fifo $fifo_x $stack_y R0 $gap

# DATAPATH COLUMN
# The history stands below the check-node state, nearest the write-back
# path and the posterior stack's lower end.
set column_x [expr {$core_xlo + $regfile_width + ($datapath_width - 8.36) / 2.0}]
set column_y [expr {$stack_y + ($stack_height - 33.6 - 28.0 - $gap) / 2.0}]
stack [concat $history $state] $column_x $column_y R0 $gap

# SRAM COLUMNS
# The west column holds the table and the first capture bank, the east
# column the other three, with the shared channel between them.
set sram_width 16.72
set channel 12.0
set sram_y [expr {$core_ylo + 12.0}]
set east_x [expr {$core_xhi - $sram_width}]
set west_x [expr {$east_x - $channel - $sram_width}]
stack [concat $table [lindex $capture 0]] $west_x $sram_y MY $gap
stack [lrange $capture 1 end] $east_x $sram_y R0 $gap

foreach inst $placed { $inst setPlacementStatus FIRM }
puts "Tile macros: [llength $placed] placed, datapath column [format %.1f $datapath_width] um"
