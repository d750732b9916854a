# BAND STAGES
# Every band channel between the centre and a tile crosses the same number
# of register stages, and each hop is a plain wire from flop to flop, so the
# wirelength alone does not say where along the line a stage belongs. Stage
# s of tile k is placed s/stages of the way from the centre of the strip
# to the tile pins that its channel ends on, which puts the last stage under
# the pins and makes the hops of one tile equal. The flops of each stage and
# channel are set down as a block at that point and held through global
# placement, then released for legalization (band_release.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pattern $::env(BAND_STAGE_PATTERN)
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Tile pins reached from a net through buffers and inverters, either way
proc tile_pins {net} {
    set found {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net depth]
        if {$net eq "NULL" || [dict exists $seen [$net getName]] || $depth > 4} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal] || [$other isOutputSignal]} { lappend pending [$other getNet] [expr {$depth + 1}] }
                }
            }
        }
    }
    return $found
}

# STAGE FLOPS BY TILE, STAGE AND CHANNEL
# The channel is the stage register's name. Names are matched without the
# escapes that odb keeps before brackets.
set groups [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(SDF|DFF)} [$master getName]]} continue
    if {![regexp $pattern [string map {\\ {}} [$inst getName]] -> tile stage channel]} continue
    dict lappend groups [list $tile $stage $channel] $inst
}
if {![dict size $groups]} { utl::error FLW 951 "No band stage flop matches $pattern" }

# Stages count from 1 at the centre, and every channel has all of them
set stages [tcl::mathfunc::max {*}[lmap key [dict keys $groups] {lindex $key 1}]]
dict for {key insts} $groups {
    lassign $key tile stage channel
    for {set s 1} {$s <= $stages} {incr s} {
        if {![dict exists $groups [list $tile $s $channel]]} {
            utl::error FLW 950 "Band channel $channel of tile $tile has no stage $s of $stages"
        }
    }
}

# Where each channel of each tile ends: the mean x of the tile pins that its
# last stage drives or is driven by, else the middle of the tile's pins
set ends [dict create]
set middles [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^u_tile_([0-7])$} [$inst getName] -> tile]} continue
    set xs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] || [$iterm isOutputSignal] ? [[$iterm getBBox] xCenter] : [continue]}}]
    dict set middles $tile [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
}
dict for {key insts} $groups {
    lassign $key tile stage channel
    if {$stage != $stages} continue
    set sum 0.0
    set count 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
            foreach pin [tile_pins [$iterm getNet]] {
                if {[[$pin getInst] getName] ne "u_tile_$tile"} continue
                set sum [expr {$sum + [[$pin getBBox] xCenter]}]
                incr count
            }
        }
    }
    if {$count} {
        dict set ends [list $tile $channel] [expr {$sum / $count / $dbu}]
    } elseif {[dict exists $middles $tile]} {
        dict set ends [list $tile $channel] [dict get $middles $tile]
    } else {
        utl::error FLW 952 "Band channel $channel leads to tile $tile, which has no instance u_tile_$tile"
    }
}

# BLOCKS ALONG THE BAND
# A block fills the band's rows from the bottom up, one column of flops at a
# time, at half density.
set rows [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
set report [open $::env(REPORTS_DIR)/band_stages.rpt w]
set held 0
foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key tile stage channel
    set insts [dict get $groups $key]
    set end [dict get $ends [list $tile $channel]]
    set x [expr {$centre + double($stage) / $stages * ($end - $centre)}]
    set pitch [expr {2 * [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getMaster] getWidth}]]}]
    set columns [expr {int(ceil(double([llength $insts]) / [llength $rows]))}]
    set left [expr {round($x * $dbu - $columns * $pitch / 2.0)}]
    set i 0
    foreach inst $insts {
        set column [expr {$i / [llength $rows]}]
        $inst setLocation [expr {$left + $column * $pitch}] [lindex $rows [expr {$i % [llength $rows]}]]
        $inst setPlacementStatus FIRM
        incr i
        incr held
    }
    puts $report [format "tile %d stage %d %-12s flops %4d x %8.2f um, %6.1f um from the centre" \
        $tile $stage $channel [llength $insts] $x [expr {abs($x - $centre)}]]
}
close $report
puts "Band stages: $held flops in [dict size $groups] blocks, held for global placement"
