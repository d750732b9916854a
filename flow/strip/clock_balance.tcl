# CLOCK BALANCE
# The band's registers must see the edge that the tiles' registers see:
# the tile's clock pin plus its insertion delay from the slow model. The
# subtrees that the tree builder added differ in depth (the centre's is
# about 185 ps deeper than a tap's), so each delay chain is shortened or
# lengthened here, one BUFx2 at a time, to the stage count that brings its
# registers' mean arrival nearest that edge. Then the flow's own step reads
# the SDC again and repairs timing.
set ::clock_tree_built 1
read_sdc $::env(TSE_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc arrival {inst_name pin_name} {
    return [get_property [get_pins "$inst_name/$pin_name"] arrival_max_rise]
}

# Register clock pins below a net, through the tree's buffers
proc subtree_registers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [$inst getName]
            }
        }
    }
    return $found
}

proc chain_length {chain} {
    set length 0
    while {[[ord::get_db_block] findInst clock_delay_${chain}_[expr {$length + 1}]] ne "NULL"} { incr length }
    return $length
}

# TARGET
set target 0.0
foreach k {0 1 2 3 4 5 6 7} { set target [expr {$target + [arrival u_tile_$k clk_core] / 8.0}] }
set target [expr {$target + $::band_tile_insertion}]

# CHAINS
set report [open $::env(REPORTS_DIR)/clock_balance.rpt w]
puts $report [format "target %.1f ps (tile pins' mean arrival plus the tile's insertion %.1f ps)" $target $::band_tile_insertion]
foreach chain {0 1 2 3 4 5 6 7 centre} {
    set registers [subtree_registers [$block findNet band_clock_${chain}_net]]
    if {![llength $registers]} { utl::error FLW 970 "No register hangs on band_clock_$chain" }
    set band_buffer [$block findInst band_clock_$chain]
    foreach pass {1 2 3} {
        set mean 0.0
        foreach name $registers { set mean [expr {$mean + [arrival $name CLK] / [llength $registers]}] }
        set length [chain_length $chain]
        set stage $::env(BAND_CLOCK_STAGE_PS)
        if {$length > 1} {
            set stage [expr {([arrival band_clock_$chain A] - [arrival clock_delay_${chain}_1 A]) / $length}]
        }
        set change [expr {int(round(($target - $mean) / $stage))}]
        puts $report [format "band_clock_%-6s pass %d: %5d registers, mean %.1f ps, %2d stages of %.1f ps, change %+d" \
            $chain $pass [llength $registers] $mean $length $stage $change]
        if {$change == 0} break
        if {$change < -$length} {
            utl::warn FLW 971 "band_clock_$chain is [format %.0f [expr {$mean - $target}]] ps late with no delay stage left"
            set change [expr {-$length}]
            if {$change == 0} break
        }

        # The chain's last stage drives the band buffer, so stages come off
        # and go on at that end
        set band_input [$band_buffer findITerm A]
        set net [$band_input getNet]
        $band_input disconnect
        if {$change < 0} {
            for {set i 0} {$i < -$change} {incr i} {
                set last [$block findInst clock_delay_${chain}_$length]
                set input [[$last findITerm A] getNet]
                [$last findITerm A] disconnect
                [$last findITerm Y] disconnect
                odb::dbInst_destroy $last
                odb::dbNet_destroy $net
                set net $input
                incr length -1
            }
        } else {
            set location [$band_buffer getLocation]
            for {set i 0} {$i < $change} {incr i} {
                incr length
                set inst [odb::dbInst_create $block $delay_master clock_delay_${chain}_$length]
                [$inst findITerm A] connect $net
                set net [odb::dbNet_create $block "clock_delay_${chain}_${length}_net"]
                $net setSigType CLOCK
                [$inst findITerm Y] connect $net
                $inst setLocation {*}$location
                $inst setPlacementStatus PLACED
            }
        }
        $band_input connect $net
        estimate_parasitics -placement
    }
}
close $report
detailed_placement
