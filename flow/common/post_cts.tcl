# MEMORY CLOCK TAPS
# Each memory's clock pins (25 fF each, fifty flop clock pins' worth) get a
# buffer of their own beside the macro, fed from the input of the clock
# buffer nearest the macro among those that stand MEMORY_CLOCK_TAP_LEVEL
# stages above the registers. With the new buffer the macro sees the clock
# one stage before the registers that feed it, which covers most of its
# 50 ps input hold, and its load stays off the register tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Clock buffers and inverters driven by a net
proc tree_children {net} {
    set children {}
    if {$net eq "NULL"} { return $children }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} { lappend children $inst }
    }
    return $children
}

# Stages from a tree buffer down to the nearest register
proc tree_height {buffer} {
    global tree_heights
    set name [$buffer getName]
    if {[info exists tree_heights($name)]} { return $tree_heights($name) }
    set tree_heights($name) 1
    set output [[lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {$output eq "NULL"} {
        set tree_heights($name) 64
        return 64
    }
    set children [tree_children $output]
    if {[llength $children] < [llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
        return 1
    }
    set height 64
    foreach child $children { set height [expr {min($height, [tree_height $child] + 1)}] }
    set tree_heights($name) $height
    return $height
}

if {[info exists ::memory_clock_pins]} {
    set tap_level $::env(MEMORY_CLOCK_TAP_LEVEL)
    array unset ::tree_heights
    set macro_pins [dict create]
    foreach entry $::memory_clock_pins {
        lassign $entry inst_name pin_name net_name
        dict lappend macro_pins [list $inst_name $net_name] $pin_name
    }
    set tapped 0
    dict for {key pins} $macro_pins {
        lassign $key inst_name net_name
        set inst [$block findInst $inst_name]
        set root [$block findNet $net_name]
        set macro_box [$inst getBBox]
        set macro_x [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
        set macro_y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]

        # Buffers of the tree at the tap level
        set candidates {}
        set pending [tree_children $root]
        while {[llength $pending]} {
            set pending [lassign $pending buffer]
            set height [tree_height $buffer]
            if {$height == $tap_level} {
                lappend candidates $buffer
            } elseif {$height > $tap_level} {
                set output [[lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
                lappend pending {*}[tree_children $output]
            }
        }

        set tap $root
        set best_distance -1
        foreach buffer $candidates {
            set box [$buffer getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $macro_x) + abs(([$box yMin] + [$box yMax]) / 2 - $macro_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set tap [[lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
                set best_distance $distance
            }
        }

        # The macro's own buffer, just outside its pin edge and keep-out
        set name "memory_clock_[incr tapped]"
        set buffer [odb::dbInst_create $block $clock_buffer $name]
        [$buffer findITerm A] connect $tap
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach pin $pins { [$inst findITerm $pin] connect $net }
        if {[$inst getOrient] eq "MY"} {
            set x [expr {[$macro_box xMax] + 2 * $dbu}]
        } else {
            set x [expr {[$macro_box xMin] - 2 * $dbu - [$clock_buffer getWidth]}]
        }
        $buffer setLocation $x [expr {[$macro_box yMax] - [$clock_buffer getHeight]}]
        $buffer setPlacementStatus PLACED
    }
    puts "Memory clocks: $tapped macros on their own buffers, fed $tap_level stages above the registers"
    detailed_placement
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TSE_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
global_connect
