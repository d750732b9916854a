# CLOCK LEAVES
# The specification holds clock-pin slew at TT to 60 ps. The tree builder's
# clusters are drawn on the placement before legalization, so in the crowded
# centre, and for AHB flops that legalization puts in the AHB rows
# (ahb_rows.tcl), a leaf buffer and some of its flops end up 30 to 150 um
# apart, with clock-pin slews of 90 to 150 ps at TT. Each net of
# the tree builder's (clknet_*) whose register clock pins stand farther than
# STRIP_CLOCK_LEAF_REACH um (Manhattan) from its driver gets a copy of the
# driver, fed from the same net, for each group of those far registers that
# fits in that reach along the band, placed at the group's centre. The copy
# stands at the same level of the tree as the driver, so the registers keep
# their number of stages, and the balance that follows sets the chains
# again. Far buffers of the tree stay where the tree builder put them.

proc clock_leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc clock_leaf_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_far_clock_leaves {reach_um prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $dbu)}]
    set site [[lindex [$block getRows] 0] getSite]
    set step [$site getWidth]
    set copies 0
    set leaves 0
    set report {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
        set driver [clock_leaf_driver $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
        set input [[$driver findITerm A] getNet]
        lassign [clock_leaf_centre [$driver findITerm Y]] driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} continue
            lassign [clock_leaf_centre $iterm] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} { lappend far [list $x $y $iterm] }
        }
        if {![llength $far]} continue
        incr leaves
        set far [lsort -integer -index 0 $far]
        set groups {}
        set group {}
        foreach sink $far {
            if {[llength $group] && [lindex $sink 0] - [lindex [lindex $group 0] 0] > $reach} {
                lappend groups $group
                set group {}
            }
            lappend group $sink
        }
        lappend groups $group
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                incr sum_x [lindex $sink 0]
                incr sum_y [lindex $sink 1]
            }
            set master [$driver getMaster]
            set name "${prefix}_[incr copies]"
            set copy [odb::dbInst_create $block $master $name]
            if {$copy eq "NULL"} { utl::error FLW 981 "Clock leaves: cannot create $name" }
            [$copy findITerm A] connect $input
            set copy_net [odb::dbNet_create $block "${name}_net"]
            $copy_net setSigType CLOCK
            [$copy findITerm Y] connect $copy_net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $copy_net
            }
            set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
            $copy setLocation [expr {($x / $step) * $step}] [expr {$sum_y / [llength $group]}]
            $copy setPlacementStatus PLACED
            lappend report [format "%s: %d of its sinks to %s (%s) at %.1f um" [$net getName] [llength $group] $name \
                [$master getName] [expr {double($x) / $dbu}]]
        }
    }
    foreach line $report { puts "Clock leaves: $line" }
    puts "Clock leaves: $leaves leaves with sinks over $reach_um um from their driver, $copies driver copies added"
    return $copies
}
