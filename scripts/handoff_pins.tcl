read_db $::env(PINS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
puts [format "die %.3f x %.3f um" $width $height]

proc edge_of {box die} {
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

# SIGNAL PINS BY PORT
# Bits of one bus are grouped, with their edge, layers and x span.
set groups {}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    set name [$bterm getName]
    regsub {\[\d+\]$} $name {} port
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set key [list $port [$bterm getIoType] $type]
            set edge [edge_of $box $die]
            set layer [[$box getTechLayer] getName]
            dict lappend groups $key [list $edge $layer [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $name]
        }
    }
}
foreach key [lsort [dict keys $groups]] {
    lassign $key port direction type
    set boxes [dict get $groups $key]
    set edges [lsort -unique [lmap box $boxes {lindex $box 0}]]
    set layers [lsort -unique [lmap box $boxes {lindex $box 1}]]
    set bits [llength [lsort -unique [lmap box $boxes {lindex $box 6}]]]
    set x_from [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
    set x_to [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    if {$type in {POWER GROUND}} {
        set widths [lsort -unique -real [lmap box $boxes {format %.3f [expr {[lindex $box 3] - [lindex $box 2]}]}]]
        set lefts [lsort -real [lmap box $boxes {lindex $box 2}]]
        set pitches {}
        for {set i 1} {$i < [llength $lefts]} {incr i} {
            lappend pitches [format %.2f [expr {[lindex $lefts $i] - [lindex $lefts [expr {$i - 1}]]}]]
        }
        set y_from [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 4}]]
        set y_to [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 5}]]
        puts [format "supply %-4s %-6s shapes %3d layers %-6s widths %s pitches %s x %.2f to %.2f y %.2f to %.2f" \
            $port $type [llength $boxes] $layers $widths [lsort -unique -real $pitches] $x_from $x_to $y_from $y_to]
    } else {
        puts [format "port %-14s %-6s bits %3d edges %-12s layers %-10s x %8.2f to %8.2f" \
            $port $direction $bits $edges $layers $x_from $x_to]
    }
}
