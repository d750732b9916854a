# CLOCK BALANCE
# The band's registers must see the edge that the tiles' registers see, at
# SS and at FF alike: the tile's clock pin plus its own insertion delay from
# that corner's views. Three kinds of delay chain are set here, each to the
# length whose worse error over the two corners is least:
#   - clock_skew_K between tap K and tile K's clock pin, so that all tile
#     clock pins see one edge (the trunk's routes around the centre made
#     some branches 70 to 130 ps late, and they change from route to route),
#   - clock_delay_K between tap K and the band registers under tile K,
#   - clock_delay_centre between the centre's tap and its registers.
# With the slow and fast scenes loaded, a pin's latest rising arrival is the
# slow one and its earliest the fast one. The balance runs after the tree on
# placement estimates (post_cts.tcl), and again on the routed strip's
# extracted parasitics in the ECO stage. Every chain hangs below its tap, so
# a change there touches only short nets next to the tap, and the trunk's
# long routes keep their wires.

proc balance_arrivals {pin} {
    set pin [get_pins $pin]
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Register clock pins below a net, through the tree's buffers
proc balance_subtree {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found "[$inst getName]/CLK"
            }
        }
    }
    return $found
}

proc balance_mean {pins} {
    set late 0.0
    set early 0.0
    foreach pin $pins {
        lassign [balance_arrivals $pin] slow fast
        set late [expr {$late + $slow / [llength $pins]}]
        set early [expr {$early + $fast / [llength $pins]}]
    }
    return [list $late $early]
}

proc balance_chain_length {prefix} {
    set block [ord::get_db_block]
    set length 0
    while {[$block findInst ${prefix}_[expr {$length + 1}]] ne "NULL"} { incr length }
    return $length
}

# Rebuild the chain PREFIX_1 .. PREFIX_N that feeds pin PIN of END
proc balance_set_chain {prefix end length {pin A}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(BAND_CLOCK_DELAY_CELL)]
    set end_input [[$block findInst $end] findITerm $pin]
    set old [balance_chain_length $prefix]
    if {$old > 0} {
        set source [[[$block findInst ${prefix}_1] findITerm A] getNet]
    } else {
        set source [$end_input getNet]
    }
    $end_input disconnect
    for {set i 1} {$i <= $old} {incr i} {
        set inst [$block findInst ${prefix}_$i]
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    set location [[$block findInst $end] getLocation]
    if {[[[$block findInst $end] getMaster] isBlock]} {
        set location [[$block findInst [string map {u_tile_ clock_tap_} $end]] getLocation]
    }
    set net $source
    for {set i 1} {$i <= $length} {incr i} {
        set inst [odb::dbInst_create $block $master ${prefix}_$i]
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}_${i}_net]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    $end_input connect $net
}

# Change in stages whose worse error over both corners is least
proc balance_change {error stage length} {
    set best 0
    set best_error 1e9
    for {set change [expr {-$length}]} {$change <= 40} {incr change} {
        set worst [expr {max(abs([lindex $error 0] + $change * [lindex $stage 0]),
                             abs([lindex $error 1] + $change * [lindex $stage 1]))}]
        if {$worst < $best_error - 0.5} {
            set best $change
            set best_error $worst
        }
    }
    return $best
}

# Tile insertion at each corner: its registers' mean arrival from the
# clock pin, which the tile's views give beside each model
proc balance_tile_insertion {corner} {
    set path $::env(TILE_VIEWS)/tse_tile_$corner.insertion
    if {![file exists $path]} { utl::error FLW 960 "No tile insertion delay in $path" }
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {mean ([0-9.]+)} $text -> mean]} { utl::error FLW 961 "No mean in $path" }
    return $mean
}

# On placement the estimate is made again after each change. On the routed
# strip the extracted parasitics stand, and a net whose pins change loses
# them, which on the short nets below a tap costs little.
proc balance_estimate {parasitics} {
    if {$parasitics eq "placement"} { estimate_parasitics -placement }
}

# TRUNK_PASSES and BAND_PASSES bound the rounds of measuring and changing.
# The band's chains come last and no estimate follows their last round.
proc balance_clocks {parasitics report_name {trunk_passes 3} {band_passes 3}} {
    set block [ord::get_db_block]
    set report [open $::env(REPORTS_DIR)/$report_name w]
    set insertion [list [balance_tile_insertion slow] [balance_tile_insertion fast]]
    puts $report [format "tile insertion %.1f ps SS, %.1f ps FF; parasitics from %s" {*}$insertion $parasitics]
    set default_stage [list $::env(BAND_CLOCK_STAGE_PS) [expr {$::env(BAND_CLOCK_STAGE_PS) * 0.55}]]
    balance_estimate $parasitics

    # TRUNK
    for {set pass 1} {$pass <= $trunk_passes} {incr pass} {
        set pins {}
        foreach k {0 1 2 3 4 5 6 7} { dict set pins $k [balance_arrivals u_tile_$k/clk_core] }
        set target [list 0.0 0.0]
        foreach k {0 1 2 3 4 5 6 7} {
            foreach c {0 1} { lset target $c [expr {max([lindex $target $c], [lindex [dict get $pins $k] $c])}] }
        }
        set changed 0
        foreach k {0 1 2 3 4 5 6 7} {
            set length [balance_chain_length clock_skew_$k]
            set error [lmap p [dict get $pins $k] t $target {expr {$p - $t}}]
            set stage $default_stage
            if {$length > 0} {
                set stage [lmap a [balance_arrivals u_tile_$k/clk_core] b [balance_arrivals clock_skew_${k}_1/A] {
                    expr {($a - $b) / $length}}]
            }
            set change [balance_change $error $stage $length]
            puts $report [format "trunk tap %d pass %d: pin %.1f / %.1f ps, %+.1f / %+.1f from the latest, %d stages, change %+d" \
                $k $pass {*}[dict get $pins $k] {*}$error $length $change]
            if {$change != 0} {
                balance_set_chain clock_skew_$k u_tile_$k [expr {$length + $change}] clk_core
                incr changed
            }
        }
        if {!$changed} break
        balance_estimate $parasitics
    }

    # BAND AND CENTRE
    set tile_mean [list 0.0 0.0]
    foreach k {0 1 2 3 4 5 6 7} {
        set pin [balance_arrivals u_tile_$k/clk_core]
        foreach c {0 1} { lset tile_mean $c [expr {[lindex $tile_mean $c] + [lindex $pin $c] / 8.0}] }
    }
    set groups [dict create]
    foreach chain {0 1 2 3 4 5 6 7 centre} {
        set registers [balance_subtree [$block findNet band_clock_${chain}_net]]
        if {![llength $registers]} { utl::error FLW 970 "No register hangs on band_clock_$chain" }
        dict set groups $chain $registers
    }
    for {set pass 1} {$pass <= $band_passes} {incr pass} {
        set tile_mean [list 0.0 0.0]
        foreach k {0 1 2 3 4 5 6 7} {
            set pin [balance_arrivals u_tile_$k/clk_core]
            foreach c {0 1} { lset tile_mean $c [expr {[lindex $tile_mean $c] + [lindex $pin $c] / 8.0}] }
        }
        set changed 0
        dict for {chain registers} $groups {
            if {$chain eq "centre"} {
                set base $tile_mean
            } else {
                set base [balance_arrivals u_tile_$chain/clk_core]
            }
            set target [lmap b $base i $insertion {expr {$b + $i}}]
            set mean [balance_mean $registers]
            set length [balance_chain_length clock_delay_$chain]
            set error [lmap m $mean t $target {expr {$m - $t}}]
            set stage $default_stage
            if {$length > 0} {
                set stage [lmap a [balance_arrivals band_clock_$chain/A] b [balance_arrivals clock_delay_${chain}_1/A] {
                    expr {($a - $b) / $length}}]
            }
            set change [balance_change $error $stage $length]
            puts $report [format "band_clock_%-6s pass %d: %5d registers, mean %.1f / %.1f ps, %+.1f / %+.1f from the tiles, %2d stages, change %+d" \
                $chain $pass [llength $registers] {*}$mean {*}$error $length $change]
            if {$change != 0} {
                balance_set_chain clock_delay_$chain band_clock_$chain [expr {$length + $change}]
                incr changed
            }
        }
        flush $report
        if {!$changed || $pass == $band_passes} break
        balance_estimate $parasitics
    }
    close $report
}
