# Bits of a bus, most significant first
proc bus {name high {low 0}} {
    set bits {}
    for {set i $high} {$i >= $low} {incr i -1} { lappend bits "$name\[$i\]" }
    return $bits
}

# Pins spread evenly over x_from to x_to on the die edge at y, each on a
# track of a vertical layer (offset and pitch in um)
proc place_row {pins x_from x_to y layer offset pitch} {
    set count [llength $pins]
    set step [expr {($x_to - $x_from) / $count}]
    set x [expr {$x_from + $step / 2.0}]
    foreach pin $pins {
        set track [expr {$offset + $pitch * round(($x - $offset) / $pitch)}]
        place_pin -pin_name $pin -layer $layer -location [list $track $y] -pin_size [list [expr {$pitch / 2.0}] 0.384] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

# Every signal port must have a placed pin
proc check_pins_placed {} {
    set unplaced 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bpins [$bterm getBPins]
        if {![llength $bpins]} { incr unplaced }
        foreach bpin $bpins {
            if {[$bpin getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
        }
    }
    if {$unplaced} { utl::error FLW 903 "$unplaced ports were left unplaced" }
}
