# SCAN STITCH
# Chains are stitched by location after global placement. SCAN_CHAINS maps
# each clock port to its chains, for example {clk_core {0 1 2 3 4 5 6 7}}, so
# no chain crosses clock domains. The flops of one clock are cut into equal
# groups by x, one group a chain, taken in the order of the chains' scan_in
# pins along the edge. A group runs up one half of its area and back down
# the other, so both ends are near the pins. SDFH has only QN, so every chain
# inverts at each stage.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# A new buffer at a location, driving its own new net
proc add_buffer {name input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Remove a tie or buffer cell left with no load
proc drop_if_unloaded {inst} {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} return
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
}

# Remove what drove a scan_out port: a tie cell, or a port buffer and the
# tie behind it
proc drop_port_driver {driver} {
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
        drop_if_unloaded $driver
    } elseif {[string match BUF* $master]} {
        set source [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        if {$source eq "NULL"} return
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                drop_if_unloaded [$iterm getInst]
            }
        }
    } else {
        utl::error FLW 934 "scan_out is driven by [$driver getName] ($master), not by a tie or a port buffer"
    }
}

# FLOPS BY CLOCK
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set port [expr {$clock eq "NULL" ? "" : [clock_port $clock]}]
    if {$port eq ""} { utl::error FLW 930 "Scan flop [$inst getName] has no clock port behind it" }
    dict lappend domains $port $inst
}

set plan $::env(SCAN_CHAINS)
dict for {port flops} $domains {
    if {![dict exists $plan $port]} { utl::error FLW 931 "No scan chains are planned for clock $port" }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for {port chains} $plan {
    if {![dict exists $domains $port]} { utl::error FLW 932 "Clock $port has no scan flops" }

    # Chains in the order of their scan_in pins along the edge
    set ordered {}
    foreach chain $chains {
        set pin [$block findBTerm "scan_in\[$chain\]"]
        if {$pin eq "NULL"} { utl::error FLW 933 "No port scan_in\[$chain\]" }
        lassign [$pin getFirstPinLocation] ok pin_x pin_y
        lappend ordered [list $chain $pin_x]
    }
    set ordered [lmap entry [lsort -integer -index 1 $ordered] {lindex $entry 0}]

    # Equal groups by x
    set flops {}
    foreach inst [dict get $domains $port] {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set groups [llength $ordered]
    for {set group 0} {$group < $groups} {incr group} {
        set chain [lindex $ordered $group]
        set first [expr {$group * $count / $groups}]
        set last [expr {($group + 1) * $count / $groups - 1}]
        set members [lrange $flops $first $last]

        # Out along one half and back along the other, split along the
        # longer side, starting from the end nearer the chain's pins. In the
        # strip the spine's chains share pins at the centre, so the outer
        # groups start at their inner end.
        set xs [lmap m $members {lindex $m 1}]
        set ys [lmap m $members {lindex $m 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] ok pin_x pin_y
        if {$height >= $width} {
            set across 1
            set along 2
            set low [tcl::mathfunc::min {*}$ys]
            set high [tcl::mathfunc::max {*}$ys]
            set pin $pin_y
        } else {
            set across 2
            set along 1
            set low [tcl::mathfunc::min {*}$xs]
            set high [tcl::mathfunc::max {*}$xs]
            set pin $pin_x
        }
        set out_sort -increasing
        set back_sort -decreasing
        if {abs($pin - $high) < abs($pin - $low)} {
            set out_sort -decreasing
            set back_sort -increasing
        }
        set members [lsort -integer -index $across $members]
        set half [expr {[llength $members] / 2}]
        set outward [lsort -integer $out_sort -index $along [lrange $members 0 [expr {$half - 1}]]]
        set inward [lsort -integer $back_sort -index $along [lrange $members $half end]]
        set order [lmap m [concat $outward $inward] {lindex $m 0}]

        # Chain input, through a port buffer
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set in_net [$in_port getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $in_port connect $in_net
        }
        lassign [$in_port getFirstPinLocation] ok pin_x pin_y
        set input_buffer [add_buffer scan_in_buffer_$chain $in_net $pin_x $pin_y]
        set previous [[$input_buffer findITerm Y] getNet]

        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
                $output connect $previous
            }
        }

        # Chain output: the tie or port buffer that drove the port gives
        # way to a buffer from the chain's last flop
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$out_port getNet]
        if {$old_net ne "NULL"} {
            set old_name [$old_net getName]
            $out_port disconnect
            foreach iterm [$old_net getITerms] {
                if {[$iterm isOutputSignal]} { drop_port_driver [$iterm getInst] }
            }
            set old_net [$block findNet $old_name]
            if {$old_net ne "NULL" && ![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
                odb::dbNet_destroy $old_net
            }
        }
        lassign [$out_port getFirstPinLocation] ok pin_x pin_y
        set output_buffer [add_buffer scan_out_buffer_$chain $previous $pin_x $pin_y]
        $out_port connect [[$output_buffer findITerm Y] getNet]

        puts $report "chain $chain clock $port flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
        puts "Scan stitch: chain $chain on $port, [llength $order] flops"
    }
}

# Flops left out of the chains: the synchronizers kept by the scan swap and
# the flops with an asynchronous set or reset, which have no scan twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} { puts $report "unchained [$inst getName] $master" }
}
close $report
