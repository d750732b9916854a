# BAND STAGES
# Every band channel between the centre and a tile crosses the same number
# of register stages, and each hop is a plain wire from flop to flop, so the
# wirelength alone does not say where along the line a stage belongs. Stage
# s of tile k is placed s/stages of the way from the centre of the strip
# to the tile pins that its channel ends on, which puts the last stage under
# the pins and makes the hops of one tile equal, but no nearer the centre
# than a clearance kept for the centre's logic. The flops of each stage and
# channel are set down as a block at that point and held through global
# placement, then released for legalization (band_release.tcl).
source [file join [file dirname [info script]] ahb_rows.tcl]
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

# CENTRE CLEARANCE
# The log merger, its record queues, dispatch and the registers need the
# middle of the band, and the queues' word mux reaches all eight queues in
# one cycle. No stage is held nearer the centre than the clearance, so
# the stages of every tile are spread from the clearance to the tile's pins,
# in their order: an offset o on the way to pins at distance d from the
# centre is placed at c + o (d' - c) / d, where c is the clearance and d' is
# d, or c + 60 um for pins nearer than that. Stages held at the clearance
# itself, or pushed just past it, pack 25 um of band to 74% and overflow its
# tracks.
set clearance $::env(BAND_CENTRE_CLEARANCE)
proc beyond_clearance {offset end clearance} {
    set reach [expr {max(abs($end), $clearance + 60.0)}]
    return [expr {$clearance + abs($offset) * ($reach - $clearance) / max(abs($end), 1.0)}]
}

# BLOCKS
# One block for each tile and stage, its channels side by side, wanted at
# the flop-weighted mean of the channels' places, and one for each register
# of the shared fields' tree.
set blocks {}
foreach tile {0 1 2 3 4 5 6 7} {
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set insts {}
        set sum 0.0
        foreach key [lsort -dictionary [dict keys $groups]] {
            lassign $key key_tile key_stage channel
            if {$key_tile != $tile || $key_stage != $stage} continue
            set end [dict get $ends [list $tile $channel]]
            set offset [expr {double($stage) / $stages * ($end - $centre)}]
            set side [expr {$end < $centre ? -1.0 : 1.0}]
            set x [expr {$centre + $side * [beyond_clearance $offset [expr {$end - $centre}] $clearance]}]
            set sum [expr {$sum + $x * [llength [dict get $groups $key]]}]
            lappend insts {*}[dict get $groups $key]
        }
        lappend blocks [list "tile $tile stage $stage" [expr {$sum / [llength $insts]}] $insts]
    }
}

# The shared fields' tree. Each tile's register stands at the mean x of the
# tile pins that it drives. Each side's and pair's register stands on the
# path to the outer tile of its group, a third and two thirds of the way
# there, so that no hop of the tree is longer than that tile's own third.
set field_groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    if {[regexp $::env(BAND_FIELDS_PATTERN) [string map {\\ {}} [$inst getName]] -> level index]} {
        dict lappend field_groups "$level $index" $inst
    }
}
set field_ends [dict create]
foreach tile {0 1 2 3 4 5 6 7} {
    set sum 0.0
    set count 0
    foreach inst [dict get $field_groups "tile $tile"] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach pin [tile_pins [$iterm getNet]] {
                if {[[$pin getInst] getName] ne "u_tile_$tile"} continue
                set sum [expr {$sum + [[$pin getBBox] xCenter]}]
                incr count
            }
        }
    }
    if {!$count} { utl::error FLW 955 "The fields register of tile $tile drives no pin of u_tile_$tile" }
    dict set field_ends $tile [expr {$sum / $count / $dbu}]
}
proc outer_tile {tiles ends centre} {
    set outer [lindex $tiles 0]
    foreach tile $tiles {
        if {abs([dict get $ends $tile] - $centre) > abs([dict get $ends $outer] - $centre)} { set outer $tile }
    }
    return $outer
}
foreach key [lsort -dictionary [dict keys $field_groups]] {
    lassign $key level index
    switch $level {
        tile { set outer $index; set fraction 1.0 }
        pair { set outer [outer_tile [list [expr {2 * $index}] [expr {2 * $index + 1}]] $field_ends $centre]; set fraction [expr {2.0 / 3}] }
        side { set outer [outer_tile [list [expr {4 * $index}] [expr {4 * $index + 1}] [expr {4 * $index + 2}] [expr {4 * $index + 3}]] $field_ends $centre]; set fraction [expr {1.0 / 3}] }
    }
    set offset [expr {$fraction * ([dict get $field_ends $outer] - $centre)}]
    set side [expr {$offset < 0 ? -1.0 : 1.0}]
    set x [expr {$centre + $side * [beyond_clearance $offset [expr {[dict get $field_ends $outer] - $centre}] $clearance]}]
    lappend blocks [list "fields $level $index" $x [dict get $field_groups $key]]
}
if {[dict size $field_groups] != 14} { utl::error FLW 954 "Found [dict size $field_groups] field registers, not 14 (2 sides, 4 pairs, 8 tiles)" }

# ROW PACKING
# A block fills the band's rows from the bottom up, one column of flops at a
# time, at a third of the density, so that its logic and hold buffers can
# stand between the flops.
# Blocks that would overlap are pushed apart along the band by the least
# total movement, weighted by flop count (the Abacus row legalizer in one
# dimension).
set rows [lsort -integer -unique [lmap row [band_rows] {[$row getBBox] yMin}]]
set band_left [tcl::mathfunc::min {*}[lmap row [band_rows] {[$row getBBox] xMin}]]
set band_right [tcl::mathfunc::max {*}[lmap row [band_rows] {[$row getBBox] xMax}]]
set sized {}
foreach entry $blocks {
    lassign $entry label x insts
    set pitch [expr {3 * [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getMaster] getWidth}]]}]
    set columns [expr {int(ceil(double([llength $insts]) / [llength $rows]))}]
    set width [expr {$columns * $pitch}]
    lappend sized [list $label [expr {$x * $dbu - $width / 2.0}] $width $pitch $insts]
}
set sized [lsort -real -index 1 $sized]

set clusters {}
foreach entry $sized {
    lassign $entry label wanted width pitch insts
    set weight [llength $insts]
    lappend clusters [list [list $entry] $weight [expr {$weight * $wanted}] $width]
    while {[llength $clusters] > 1} {
        lassign [lindex $clusters end-1] members_a weight_a sum_a width_a
        lassign [lindex $clusters end] members_b weight_b sum_b width_b
        set x_a [expr {min(max($sum_a / $weight_a, $band_left), $band_right - $width_a)}]
        set x_b [expr {min(max($sum_b / $weight_b, $band_left), $band_right - $width_b)}]
        if {$x_a + $width_a <= $x_b} break
        set merged [list [concat $members_a $members_b] [expr {$weight_a + $weight_b}] \
            [expr {$sum_a + $sum_b - $weight_b * $width_a}] [expr {$width_a + $width_b}]]
        set clusters [lreplace $clusters end-1 end $merged]
    }
}

set report [open $::env(REPORTS_DIR)/band_stages.rpt w]
set held 0
foreach cluster $clusters {
    lassign $cluster members weight sum width
    set left [expr {min(max($sum / $weight, $band_left), $band_right - $width)}]
    foreach entry $members {
        lassign $entry label wanted block_width pitch insts
        set i 0
        foreach inst $insts {
            set column [expr {$i / [llength $rows]}]
            $inst setLocation [expr {round($left + $column * $pitch)}] [lindex $rows [expr {$i % [llength $rows]}]]
            $inst setPlacementStatus FIRM
            incr i
            incr held
        }
        puts $report [format "%-20s flops %4d at %8.2f um (wanted %8.2f), %6.1f um from the centre" $label [llength $insts] \
            [expr {($left + $block_width / 2.0) / $dbu}] [expr {($wanted + $block_width / 2.0) / $dbu}] \
            [expr {abs(($left + $block_width / 2.0) / $dbu - $centre)}]]
        set left [expr {$left + $block_width}]
    }
}
close $report
puts "Band stages: $held flops in [llength $blocks] blocks, held for global placement"

# The AHB rows stay clear until the port's buffers move there (ahb_rows.tcl)
ahb_rows_block
