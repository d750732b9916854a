# Every tile pin is on the south edge, on M5, facing the spine band. West of
# the clock pin lie the job port (toward the noise lanes and the posterior
# stack) and the reset. East of it lie the register port and, nearest the
# capture buffers, the record port. Scan pin pairs are spread at one eighth
# of the edge each, so every chain starts and ends under its own column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_xlo [expr {double([$die xMin]) / $dbu}]
set die_xhi [expr {double([$die xMax]) / $dbu}]
set die_ylo [expr {double([$die yMin]) / $dbu}]
set width [expr {$die_xhi - $die_xlo}]

proc bus {name high} {
    set bits {}
    for {set i $high} {$i >= 0} {incr i -1} { lappend bits "$name\[$i\]" }
    return $bits
}

# Pins spread evenly over x_from to x_to, each on an M5 track
proc place_row {pins x_from x_to y} {
    set count [llength $pins]
    set step [expr {($x_to - $x_from) / $count}]
    set x [expr {$x_from + $step / 2.0}]
    foreach pin $pins {
        set track [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
        place_pin -pin_name $pin -layer M5 -location [list $track $y] -pin_size {0.024 0.384} -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

# Scan pairs go into each half's list at their share of the edge
proc with_scan {pins first last} {
    set result {}
    set count [llength $pins]
    set chains [expr {$last - $first + 1}]
    set chain $first
    for {set i 0} {$i < $count} {incr i} {
        if {$chain <= $last && $i >= int(($chain - $first + 0.5) * $count / $chains)} {
            lappend result "scan_in\[$chain\]" "scan_out\[$chain\]"
            incr chain
        }
        lappend result [lindex $pins $i]
    }
    while {$chain <= $last} {
        lappend result "scan_in\[$chain\]" "scan_out\[$chain\]"
        incr chain
    }
    return $result
}

# WEST HALF
set job_port [concat job_valid job_ready job_kind [bus job_seed 63] [bus job_scale 15] [bus job_signature 31]]
set west [with_scan [concat $job_port rst_n scan_en] 0 3]
place_row $west $die_xlo [expr {$die_xlo + $width / 2.0 - 0.5}] $die_ylo

# CLOCK
# The clock pin sits at the middle of the edge, below the tree's root.
place_row clk_core [expr {$die_xlo + $width / 2.0 - 0.5}] [expr {$die_xlo + $width / 2.0 + 0.5}] $die_ylo

# EAST HALF
set cfg_port [concat cfg_valid cfg_write [bus cfg_addr 10] [bus cfg_wdata 31] cfg_ready cfg_rvalid [bus cfg_rdata 31]]
set record_port [concat rec_valid rec_ready rec_last [bus rec_data 63]]
set east [with_scan [concat test_mode $cfg_port $record_port] 4 7]
place_row $east [expr {$die_xlo + $width / 2.0 + 0.5}] $die_xhi $die_ylo

# Every port must now be placed
set unplaced 0
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { incr unplaced }
    foreach bpin $bpins {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
    }
}
if {$unplaced} { utl::error FLW 903 "$unplaced tile ports were left unplaced" }
