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

source [file join [file dirname [info script]] ../common/pin_rows.tcl]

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
place_row $west $die_xlo [expr {$die_xlo + $width / 2.0 - 0.5}] $die_ylo M5 0.012 0.048

# CLOCK
# The clock pin sits at the middle of the edge, below the tree's root.
place_row clk_core [expr {$die_xlo + $width / 2.0 - 0.5}] [expr {$die_xlo + $width / 2.0 + 0.5}] $die_ylo M5 0.012 0.048

# EAST HALF
set cfg_port [concat cfg_valid cfg_write [bus cfg_addr 10] [bus cfg_wdata 31] cfg_ready cfg_rvalid [bus cfg_rdata 31]]
set record_port [concat rec_valid rec_ready rec_last [bus rec_data 63]]
set east [with_scan [concat test_mode $cfg_port $record_port] 4 7]
place_row $east [expr {$die_xlo + $width / 2.0 + 0.5}] $die_xhi $die_ylo M5 0.012 0.048

check_pins_placed
