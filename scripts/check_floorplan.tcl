set level $::env(CHECK_LEVEL)
set failures 0
set passes 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc pass {message} {
    puts "PASS: $message"
    incr ::passes
}

# Exported settings of a flow configuration (export NAME = VALUE)
proc read_settings {path} {
    set settings [dict create]
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
        if {[regexp {^include\s+(\S+)\s*$} $line -> included]} {
            set settings [dict merge $settings [read_settings $included]]
        }
    }
    close $handle
    return $settings
}

proc setting {name} {
    if {![dict exists $::settings $name]} {
        fail "setting $name is missing from $::env(CHECK_SETTINGS)"
        return ""
    }
    return [dict get $::settings $name]
}

# A key of a TOML table, read as a plain string
proc limit {path table key} {
    set handle [open $path]
    set section ""
    set value ""
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> section]} continue
        if {$section eq $table && [regexp "^\\s*$key\\s*=\\s*\"?(\[^\"\]*)\"?" $line -> value]} break
    }
    close $handle
    return $value
}

# A strip rule that stops on an error (a missing tile, pin, net or setting)
# prints a FAIL line for it, so that no rule is skipped without a verdict.
proc rule {title body} {
    if {[catch {uplevel #0 $body} message] == 1} { fail "$title could not be checked: $message" }
}

set settings [read_settings $::env(CHECK_SETTINGS)]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Strip tiles by index
set tiles [dict create]
if {$level eq "strip"} {
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "tse_tile" && [regexp {^u_tile_([0-7])$} [$macro getName] -> k]} {
            dict set tiles $k $macro
        }
    }
}

# UTILIZATION
# Starting utilization: the sizing figures of the synthesized netlist (with
# the scan flops at their own size) over the core that was built from them.
if {$level eq "tile"} {
    set sizing [dict create]
    if {![file exists $::env(CHECK_SIZING)]} {
        fail "no sizing report $::env(CHECK_SIZING)"
    } else {
        set handle [open $::env(CHECK_SIZING)]
        foreach line [split [read $handle] \n] {
            if {[llength $line] >= 2} { dict set sizing [lindex $line 0] [lrange $line 1 end] }
        }
        close $handle
        set target [setting TILE_UTILIZATION]
        set start [expr {100.0 * ([dict get $sizing cell_area_um2] + [dict get $sizing scan_growth_um2] + [dict get $sizing macro_area_um2]) / $core_area}]
        if {abs($start - $target) <= 1.0} {
            pass [format "starting utilization %.1f%% against %s%%" $start $target]
        } else {
            fail [format "starting utilization %.1f%% against %s%%" $start $target]
        }
    }
}
# Placed utilization: for the tile, cells, taps and macros over the core;
# for the strip, its own cells over its rows.
set placed_area 0.0
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] / $dbu * [$box dy] / $dbu}]
}
foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    if {$level eq "strip" && [$master isBlock]} continue
    set placed_area [expr {$placed_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set area_name "cells, taps and macros over the core"
set placed_util [expr {100.0 * $placed_area / $core_area}]
if {$level eq "strip"} {
    set area_name "cells and taps over the band's and the AHB channel's rows"
    set placed_util [expr {$row_area > 0 ? 100.0 * $placed_area / $row_area : 100.0}]
}
if {$placed_util <= 70.0} {
    pass [format "placed utilization %.1f%% (%s), at most 70%%" $placed_util $area_name]
} else {
    fail [format "placed utilization %.1f%% (%s) is above 70%%" $placed_util $area_name]
}

# KEEP-OUTS
# No cell may stand inside a macro's halo, the rows' keep-out around it.
rule "macro keep-outs" {
    set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
    set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
    set intruders 0
    foreach macro $macros {
        set box [$macro getBBox]
        set xlo [expr {[$box xMin] - $halo_x}]
        set ylo [expr {[$box yMin] - $halo_y}]
        set xhi [expr {[$box xMax] + $halo_x}]
        set yhi [expr {[$box yMax] + $halo_y}]
        foreach cell $cells {
            if {![$cell isPlaced]} continue
            set c [$cell getBBox]
            if {[$c xMin] < $xhi && [$c xMax] > $xlo && [$c yMin] < $yhi && [$c yMax] > $ylo} {
                if {$intruders < 5} { fail "cell [$cell getName] lies in the keep-out of [$macro getName]" }
                incr intruders
            }
        }
    }
    if {$intruders == 0} {
        pass "no cell in the keep-out of any of [llength $macros] macros ($halo_x x $halo_y dbu)"
    } else {
        fail "$intruders cells in macro keep-outs"
    }
}

# Strip rows: the band below the tiles, and the AHB port's buffer rows at the
# north end of the channel between tiles 3 and 4, a little more than the
# halo in from either tile. Nothing else has rows.
if {$level eq "strip"} {
    rule "rows in the band and the AHB channel" {
        set band_top [expr {[$die yMin] + round([setting STRIP_BAND_HEIGHT] * $dbu)}]
        set inset [expr {round([setting STRIP_AHB_ROWS_INSET] * $dbu)}]
        set ahb_rows [setting STRIP_AHB_ROWS]
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set ahb_box [list [expr {[[[dict get $tiles 3] getBBox] xMax] + $inset}] \
                         [expr {[$core yMax] - $ahb_rows * $row_height}] \
                         [expr {[[[dict get $tiles 4] getBBox] xMin] - $inset}] [$core yMax]]
        lassign $ahb_box ahb_xlo ahb_ylo ahb_xhi ahb_yhi
        set band_rows 0
        set channel_rows 0
        set strays 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMax] <= $band_top && [$box yMin] >= [$core yMin]} {
                incr band_rows
            } elseif {[$box xMin] >= $ahb_xlo && [$box xMax] <= $ahb_xhi && [$box yMin] >= $ahb_ylo && [$box yMax] <= $ahb_yhi} {
                incr channel_rows
            } else {
                if {$strays < 5} { fail "row [$row getName] lies outside the band and the AHB rows" }
                incr strays
                continue
            }
            dict for {k tile} $tiles {
                set edge [$tile getBBox]
                if {[$box xMin] < [$edge xMax] + $halo_x && [$box xMax] > [$edge xMin] - $halo_x &&
                    [$box yMin] < [$edge yMax] + $halo_y && [$box yMax] > [$edge yMin] - $halo_y} {
                    if {$strays < 5} { fail "row [$row getName] lies in the keep-out of u_tile_$k" }
                    incr strays
                }
            }
        }
        if {$inset < $halo_x} {
            fail "AHB rows [setting STRIP_AHB_ROWS_INSET] um from the tiles, inside their [setting MACRO_ROWS_HALO_X] um halo"
        } elseif {$strays || $channel_rows != $ahb_rows || !$band_rows} {
            fail "$band_rows band rows, $channel_rows AHB rows of $ahb_rows, $strays rows elsewhere"
        } else {
            pass "$band_rows rows in the band, $channel_rows AHB rows in the channel between tiles 3 and 4, none over a tile or in a tile's keep-out"
        }
    }

    # Cells stand on those rows only, and the AHB rows take only the AHB
    # port's buffers, the gates on the port's own nets and the buffers on
    # those gates' other pins, besides taps and fill.
    rule "cells in the band and the AHB channel" {
        set port_buffers [dict create]
        set port_nets [dict create]
        foreach bterm [$block getBTerms] {
            if {![regexp {^(ahb_|clk_ahb$|rst_ahb_n$)} [$bterm getName]]} continue
            set direction [$bterm getIoType]
            set pending [list [$bterm getNet]]
            set seen [dict create]
            while {[llength $pending]} {
                set pending [lassign $pending net]
                if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                dict set port_nets [$net getName] $net
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
                    if {$direction eq "INPUT" && [$iterm isInputSignal]} {
                        dict set port_buffers [$inst getName] 1
                        lappend pending [[$inst findITerm Y] getNet]
                    } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
                        dict set port_buffers [$inst getName] 1
                        lappend pending [[$inst findITerm A] getNet]
                    }
                }
            }
        }

        # Port gates, then the buffer chains on their other pins
        set port_gates [dict create]
        dict for {name net} $port_nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![dict exists $port_buffers [$inst getName]]} { dict set port_gates [$inst getName] $inst }
            }
        }
        set gate_buffers [dict create]
        set pending {}
        dict for {name inst} $port_gates {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { lappend pending [$iterm getNet] }
            }
        }
        set seen [dict create]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {$net eq "NULL" || [dict exists $seen [$net getName]] || [dict exists $port_nets [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [dict exists $gate_buffers [$inst getName]]} continue
                dict set gate_buffers [$inst getName] 1
                lappend pending [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
            }
        }

        set outside 0
        set foreign 0
        set in_channel 0
        set gates_in_channel 0
        foreach cell $cells {
            if {![$cell isPlaced]} {
                if {$outside < 5} { fail "cell [$cell getName] is not placed" }
                incr outside
                continue
            }
            set box [$cell getBBox]
            set type [[$cell getMaster] getType]
            if {[$box yMax] <= $band_top && [$box yMin] >= [$core yMin] && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]} continue
            if {[$box xMin] >= $ahb_xlo && [$box xMax] <= $ahb_xhi && [$box yMin] >= $ahb_ylo && [$box yMax] <= $ahb_yhi} {
                if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
                incr in_channel
                if {[dict exists $port_gates [$cell getName]] || [dict exists $gate_buffers [$cell getName]]} {
                    incr gates_in_channel
                } elseif {![dict exists $port_buffers [$cell getName]]} {
                    if {$foreign < 10} { fail "cell [$cell getName] ([[$cell getMaster] getName]) stands in the AHB rows and is neither on an AHB port net nor a buffer of such a gate" }
                    incr foreign
                }
                continue
            }
            if {$outside < 5} {
                fail [format "cell %s at (%.2f, %.2f) um stands outside the band and the AHB rows" [$cell getName] \
                    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
            }
            incr outside
        }
        if {$outside || $foreign} {
            fail "$outside cells unplaced or outside the band and the AHB rows, $foreign other cells in the AHB rows"
        } else {
            pass "every cell in the band or the AHB rows, which hold [expr {$in_channel - $gates_in_channel}] of the AHB port's [dict size $port_buffers] buffers and $gates_in_channel gates on its nets or their buffers"
        }
    }
}

# MACRO ORIENTATION
if {$level eq "tile"} {
    set wrong 0
    foreach macro $macros {
        if {[$macro getOrient] ni {R0 MY}} {
            fail "macro [$macro getName] is [$macro getOrient], where only R0 and MY are allowed"
            incr wrong
        }
    }
    if {!$wrong} { pass "[llength $macros] macros in R0 or MY" }
}

# Which way the memory pins face (pins are on the west edge in R0)
proc facing {pattern orientation what} {
    set found 0
    foreach macro $::macros {
        if {![string match $pattern [$macro getName]]} continue
        incr found
        if {[$macro getOrient] ne $orientation} { fail "$what: [$macro getName] is [$macro getOrient], not $orientation" ; return }
    }
    if {$found} { pass "$what: $found macros in $orientation" } else { fail "$what: no macro matches $pattern" }
}
if {$level eq "tile"} {
    facing *u_post* MY "posterior stack, pins facing east"
    facing *u_v2c* R0 "V2C stack, pins facing west"
    set west_edge 0
    foreach macro $macros {
        if {[string match *u_post* [$macro getName]] && [[$macro getBBox] xMin] == [$core xMin]} { incr west_edge }
    }
    if {$west_edge == 5} { pass "posterior stack on the west core edge" } else { fail "$west_edge of 5 posterior macros on the west core edge" }
}

# TILE ROW
# Tile k is the kth from the west, in R0 so that every tile's pins meet the
# band at the same offsets, on top of the band and with the north margin
# above it.
if {$level eq "strip"} {
    rule "tile row" {
        set others [lmap macro $macros {expr {[[$macro getMaster] getName] eq "tse_tile" ? [continue] : [$macro getName]}}]
        if {[dict size $tiles] != 8 || [llength $macros] != 8} {
            fail "[dict size $tiles] tiles u_tile_0 to u_tile_7 and [llength $others] other macros ([lrange $others 0 4]), where the strip holds 8 tiles alone"
            return
        }
        set band [expr {round([setting STRIP_BAND_HEIGHT] * $dbu)}]
        set north [expr {round([setting STRIP_NORTH_MARGIN] * $dbu)}]
        set wrong 0
        dict for {k tile} $tiles {
            set box [$tile getBBox]
            if {[$tile getOrient] ne "R0" || [$tile getPlacementStatus] ni {FIRM LOCKED}} {
                fail "u_tile_$k is [$tile getOrient] and [$tile getPlacementStatus], where every tile is R0 and FIRM or LOCKED"
                incr wrong
            }
            if {abs([$box yMin] - [$die yMin] - $band) > 1 || abs([$die yMax] - [$box yMax] - $north) > 1} {
                fail [format "u_tile_%d spans y %.3f to %.3f um, not from the %s um band to the %s um north margin" $k \
                    [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}] [setting STRIP_BAND_HEIGHT] [setting STRIP_NORTH_MARGIN]]
                incr wrong
            }
        }
        if {!$wrong} { pass "8 tiles in R0, fixed, in one row from the top of the band to the north margin" }
    }

    # Channels as set and at most 10 um, end margins as set
    rule "channels and margins" {
        set channel [setting STRIP_CHANNEL]
        set margin [setting STRIP_END_MARGIN]
        set channels {}
        for {set k 1} {$k < 8} {incr k} {
            lappend channels [expr {([[[dict get $tiles $k] getBBox] xMin] - [[[dict get $tiles [expr {$k - 1}]] getBBox] xMax]) / $dbu}]
        }
        set west [expr {([[[dict get $tiles 0] getBBox] xMin] - [$die xMin]) / $dbu}]
        set east [expr {([$die xMax] - [[[dict get $tiles 7] getBBox] xMax]) / $dbu}]
        set low [tcl::mathfunc::min {*}$channels]
        set high [tcl::mathfunc::max {*}$channels]
        set within [expr {1.0 / $dbu}]
        if {$low > 0 && $high <= 10.0 && $channel <= 10.0 && abs($low - $channel) <= $within && abs($high - $channel) <= $within &&
            abs($west - $margin) <= $within && abs($east - $margin) <= $within} {
            pass [format "channels between tiles %.3f to %.3f um (%s um set, at most 10 um), end margins %.3f and %.3f um" \
                $low $high $channel $west $east]
        } else {
            fail [format "channels between tiles of %s um and end margins of %.3f and %.3f um, where %s um (at most 10 um) and %s um are set" \
                [join [lmap width $channels {format %.3f $width}] ", "] $west $east $channel $margin]
        }
    }

    rule "outline" {
        set aspect [expr {double([$die dx]) / [$die dy]}]
        set target [setting STRIP_ASPECT]
        if {abs($aspect / $target - 1.0) <= 0.03} {
            pass [format "strip outline %.1f x %.1f um, %.2f to 1 against %s" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $aspect $target]
        } else {
            fail [format "strip outline %.1f x %.1f um is %.2f to 1, more than 3%% off %s" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $aspect $target]
        }
    }
}

# PIN SIDES
set signal_layer_limit [limit signoff/$level.limits.toml routing top_layer]
set supply_layer_limit [limit signoff/$level.limits.toml routing top_supply_layer]
set tech [[ord::get_db] getTech]
set top_level 0
if {[$tech findLayer $signal_layer_limit] eq "NULL"} {
    fail "no routing top_layer in signoff/$level.limits.toml"
} else {
    set top_level [[$tech findLayer $signal_layer_limit] getRoutingLevel]
}

# Edge of the die that a pin lies on
proc edge {box} {
    if {[$box yMax] == [$::die yMax]} { return "the north edge" }
    if {[$box yMin] == [$::die yMin]} { return "the south edge" }
    if {[$box xMin] == [$::die xMin]} { return "the west edge" }
    if {[$box xMax] == [$::die xMax]} { return "the east edge" }
    return "no edge"
}

# Vertical pin centred on a track of its layer
proc on_track {layer box} {
    set grid [$::block findTrackGrid $layer]
    if {$grid eq "NULL"} { return 0 }
    set twice [expr {[$box xMin] + [$box xMax]}]
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        lassign [$grid getGridPatternX $i] origin count step
        set offset [expr {$twice - 2 * $origin}]
        if {$offset >= 0 && $offset % (2 * $step) == 0 && $offset / (2 * $step) < $count} { return 1 }
    }
    return 0
}

set misplaced 0
set ahb_pins {}
set south_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_layer_limit} {
                    fail "supply pin $name on [[$box getTechLayer] getName], not $supply_layer_limit"
                    incr misplaced
                    break
                }
            }
        }
        continue
    }
    if {![llength $bpins]} {
        fail "port $name has no pin"
        incr misplaced
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} {
        fail "port $name is on [$layer getName], above $signal_layer_limit"
        incr misplaced
    }
    set north [expr {[$box yMax] == [$die yMax]}]
    set south [expr {[$box yMin] == [$die yMin]}]
    if {$level eq "tile"} {
        if {!$south} {
            fail "port $name is not on the south edge"
            incr misplaced
        }
        continue
    }

    # Strip: the AHB port on the north edge on every other track of M3, M5
    # and M7, everything else on M5 on the south edge
    if {[regexp {^(ahb_|clk_ahb$|rst_ahb_n$)} $name]} {
        lappend ahb_pins [list $name [$layer getName] [$box xMin] [$box xMax]]
        if {!$north || [$layer getName] ni {M3 M5 M7}} {
            fail "port $name on [edge $box] on [$layer getName], where the AHB port is on the north edge on M3, M5 or M7"
            incr misplaced
        } elseif {![on_track $layer $box]} {
            fail "port $name is off the [$layer getName] tracks"
            incr misplaced
        }
    } elseif {[regexp {^(log_|clk_core$|rst_core_n$|scan_en$|test_mode$|scan_in\[|scan_out\[)} $name]} {
        incr south_pins
        if {!$south || [$layer getName] ne "M5"} {
            fail "port $name on [edge $box] on [$layer getName], where it belongs on the south edge on M5"
            incr misplaced
        } elseif {![on_track $layer $box]} {
            fail "port $name is off the M5 tracks"
            incr misplaced
        }
    } else {
        fail "port $name has no documented edge"
        incr misplaced
    }
}
if {$level eq "tile"} {
    if {!$misplaced} { pass "every port on its edge and layer, signals up to $signal_layer_limit, supplies on $supply_layer_limit" }
} elseif {![llength $ahb_pins] || !$south_pins} {
    fail "[llength $ahb_pins] AHB pins and $south_pins south pins found"
} elseif {!$misplaced} {
    pass "[llength $ahb_pins] AHB pins on the north edge on M3, M5 and M7 tracks, $south_pins pins on the south edge on M5 tracks, supplies on $supply_layer_limit"
}

# Strip: the AHB port in the channel between tiles 3 and 4, its buses in
# order from the west, on every other track of its layer
if {$level eq "strip"} {
    rule "AHB pins in the channel between tiles 3 and 4" {
        set channel_west [[[dict get $tiles 3] getBBox] xMax]
        set channel_east [[[dict get $tiles 4] getBBox] xMin]
        set strays 0
        set crowded 0
        set last [dict create]
        set groups {}
        foreach pin [lsort -integer -index 2 $ahb_pins] {
            lassign $pin name layer xlo xhi
            if {$xlo < $channel_west || $xhi > $channel_east} {
                fail [format "port %s at x %.3f um is outside the channel between tiles 3 and 4 (%.3f to %.3f um)" \
                    $name [expr {$xlo / $dbu}] [expr {$channel_west / $dbu}] [expr {$channel_east / $dbu}]]
                incr strays
            }
            set pitch [lindex [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternX 0] 2]
            if {[dict exists $last $layer] && $xlo - [dict get $last $layer] < 2 * $pitch} {
                fail "port $name is less than two $layer tracks from the AHB pin west of it"
                incr crowded
            }
            dict set last $layer $xlo
            regsub {\[[0-9]+\]$} $name {} group
            if {[lindex $groups end] ne $group} { lappend groups $group }
        }
        set documented [list ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_haddr ahb_hwdata rst_ahb_n clk_ahb \
                            ahb_hreadyout ahb_hresp ahb_hrdata]
        if {$groups ne $documented} {
            fail "AHB pins from the west run [join $groups {, }], not [join $documented {, }]"
        } elseif {!$strays && !$crowded} {
            pass "[llength $ahb_pins] AHB pins in the channel between tiles 3 and 4, every other track, in the documented order"
        }
    }

    # The log port, clock, resets, test controls and spine chains below the
    # middle two tiles, and tile k's chains below tile k
    rule "south pins below their tiles" {
        set strays 0
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
            set box [[lindex [$bterm getBPins] 0] getBBox]
            if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain] && $chain < 64} {
                set under [dict get $tiles [expr {$chain / 8}]]
                set where "tile [expr {$chain / 8}]"
                set from [[$under getBBox] xMin]
                set to [[$under getBBox] xMax]
            } elseif {[regexp {^(log_|clk_core$|rst_core_n$|scan_en$|test_mode$|scan_in\[|scan_out\[)} $name]} {
                set where "tiles 3 and 4"
                set from [[[dict get $tiles 3] getBBox] xMin]
                set to [[[dict get $tiles 4] getBBox] xMax]
            } else {
                continue
            }
            if {[$box xMin] < $from || [$box xMax] > $to} {
                if {$strays < 10} { fail [format "port %s at x %.3f um is not below %s" $name [expr {[$box xMin] / $dbu}] $where] }
                incr strays
            }
        }
        if {!$strays} {
            pass "log port, clocks, resets, test controls and spine chains below tiles 3 and 4, each tile's chains below that tile"
        } else {
            fail "$strays south pins away from their tiles"
        }
    }
}

# Tile: the strip that eight of it make, with the outline's channels and
# margins, must have the outline's aspect
if {$level eq "tile"} {
    set strip_width [expr {8.0 * [$die dx] / $dbu + 7 * [setting STRIP_CHANNEL] + 2 * [setting STRIP_END_MARGIN]}]
    set strip_height [expr {[setting STRIP_BAND_HEIGHT] + [$die dy] / $dbu + [setting STRIP_NORTH_MARGIN]}]
    set aspect [expr {$strip_width / $strip_height}]
    if {abs($aspect / [setting STRIP_ASPECT] - 1.0) <= 0.03} {
        pass [format "tile %.3f x %.3f um makes a strip of %.1f x %.1f um, %.2f to 1" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $strip_width $strip_height $aspect]
    } else {
        fail [format "tile %.3f x %.3f um makes a strip of %.2f to 1, more than 3%% off %s" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $aspect [setting STRIP_ASPECT]]
    }
}

rule "clk_core pin" {
    set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    if {abs([$clock_pin xCenter] - $middle) <= $dbu} {
        pass "clk_core pin at the middle of the south edge"
    } else {
        fail [format "clk_core pin %.2f um from the middle of the south edge" [expr {abs([$clock_pin xCenter] - $middle) / $dbu}]]
    }
}

# ROUTING LAYERS
foreach {name expected} [list MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER $signal_layer_limit] {
    if {[setting $name] eq $expected} { pass "$name is $expected" } else { fail "$name is [setting $name], the target is $expected" }
}

# Strip: M8 and M9 carry the supply mesh and nothing else, and the tiles use
# M1 to M6 alone
if {$level eq "strip"} {
    rule "M8 and M9 for power" {
        set mesh [dict create]
        set others {}
        foreach net [$block getNets] {
            if {![$net isSpecial]} continue
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} continue
                    set layer [[$box getTechLayer] getName]
                    if {$layer ni {M8 M9}} continue
                    if {[$net getSigType] in {POWER GROUND}} {
                        dict set mesh [$net getName] $layer 1
                    } elseif {[$net getName] ni $others} {
                        lappend others [$net getName]
                    }
                }
            }
        }
        set supplies [lmap net [$block getNets] {expr {[$net getSigType] in {POWER GROUND} ? [$net getName] : [continue]}}]
        set thin [lmap net $supplies {expr {[dict exists $mesh $net M8] && [dict exists $mesh $net M9] ? [continue] : $net}}]
        if {![llength $supplies] || [llength $thin] || [llength $others]} {
            fail "supply nets {$supplies}, of which {$thin} lack M8 or M9 straps, and other nets on M8 or M9: {[lrange $others 0 4]}"
        } else {
            pass "M8 and M9 hold the straps of [join $supplies { and }] and nothing else"
        }
    }

    rule "tile layers" {
        set tile [[ord::get_db] findMaster tse_tile]
        if {$tile eq "NULL"} {
            fail "no tse_tile abstract in the database"
            return
        }
        set boxes [$tile getObstructions]
        foreach mterm [$tile getMTerms] {
            foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
        }
        set highest 0
        foreach box $boxes {
            if {[$box isVia]} {
                set layer [[$box getTechVia] getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getType] eq "CUT"} { set layer [$layer getUpperLayer] }
            set highest [expr {max($highest, [$layer getRoutingLevel])}]
        }
        set limit [[$tech findLayer M6] getRoutingLevel]
        if {!$highest || $highest > $limit} {
            fail "the tile abstract reaches routing level $highest, where the tiles use M1 to M6"
        } else {
            pass "the tile abstract uses M1 to [[$tech findRoutingLayer $highest] getName] ([llength $boxes] shapes)"
        }
    }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers and SI pins to
# its scan_out port.
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB|clkbuf)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan inputs and scan_out ports reached from a net through buffers
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set plan [setting SCAN_CHAINS]
set chained {}
set lengths {}
dict for {clock chains} $plan {
    foreach chain $chains {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            fail "no port scan_in\[$chain\]"
            continue
        }
        set net [$port getNet]
        set length 0
        set ended ""
        set domains {}
        while {$ended eq ""} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                fail "chain $chain: [llength $loads] scan loads after $length flops"
                set ended broken
                break
            }
            lassign [lindex $loads 0] kind object
            if {$kind eq "port"} {
                set ended $object
                break
            }
            if {[dict exists $chained [$object getName]]} {
                fail "chain $chain: [$object getName] is already in a chain"
                set ended broken
                break
            }
            dict set chained [$object getName] $chain
            dict set domains [clock_port [[$object findITerm CLK] getNet]] 1
            set last $object
            incr length
            set net [[$object findITerm QN] getNet]
        }
        if {$ended ne "scan_out\[$chain\]" && $ended ne "broken"} { fail "chain $chain ends on $ended" }
        if {[dict keys $domains] ne [list $clock]} { fail "chain $chain holds flops of [dict keys $domains], not only $clock" }
        dict set lengths $chain $length
        puts "Chain $chain: $length flops on $clock"
    }
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]]} { fail "scan flop [$inst getName] is in no chain" }
    }
}
set planned [llength [concat {*}[dict values $plan]]]
if {$level eq "tile" && $planned != 8} { fail "the tile plans $planned chains, not 8" }
if {$level eq "strip"} {
    if {[dict size $plan] == 2 && [dict exists $plan clk_core] && [dict exists $plan clk_ahb] &&
        [dict get $plan clk_core] eq {64 65 66} && [dict get $plan clk_ahb] eq {67}} {
        pass "the spine plans chains 64 to 66 on clk_core and 67 on clk_ahb"
    } else {
        fail "the spine plans chains {$plan}, not 64 to 66 on clk_core and 67 on clk_ahb"
    }
}
if {[dict size $chained] == $scan_flops} { pass "$scan_flops scan flops, each in exactly one of $planned chains" }

# Balance within each clock's chains (chain 67 alone holds the AHB flops)
dict for {clock chains} $plan {
    set counts [lmap chain $chains {expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}}]
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread <= 1} {
        pass "chains [join $chains ,] on $clock balanced ($counts)"
    } else {
        fail "chains [join $chains ,] on $clock differ by $spread flops ($counts)"
    }
}

# Loads that a net reaches through buffers, as instance/pin or port
proc buffered_loads {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

# The port or cell pin that drives a net, through buffers
proc buffered_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "nothing" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "[$inst getName]/[[$driver getMTerm] getName]" }
        set net [[$inst findITerm A] getNet]
    }
    return "nothing"
}

# Strip: tile k's chain j is strip chain 8k + j, joined to its ports through
# buffers alone, and every tile takes scan_en and test_mode from the ports
if {$level eq "strip"} {
    rule "tile chains" {
        set wrong 0
        for {set k 0} {$k < 8} {incr k} {
            set tile [dict get $tiles $k]
            for {set j 0} {$j < 8} {incr j} {
                set chain [expr {8 * $k + $j}]
                set port [$block findBTerm "scan_in\[$chain\]"]
                set output [$tile findITerm "scan_out\[$j\]"]
                if {$port eq "NULL" || $output eq "NULL"} {
                    fail "chain $chain: no port scan_in\[$chain\] or no pin u_tile_$k/scan_out\[$j\]"
                    incr wrong
                    continue
                }
                set in_loads [buffered_loads [$port getNet]]
                set out_loads [buffered_loads [$output getNet]]
                if {$in_loads ne [list "u_tile_$k/scan_in\[$j\]"] || $out_loads ne [list "scan_out\[$chain\]"]} {
                    fail "chain $chain: scan_in\[$chain\] reaches ([join $in_loads {, }]) and u_tile_$k/scan_out\[$j\] reaches ([join $out_loads {, }])"
                    incr wrong
                }
            }
            foreach pin {scan_en test_mode} {
                set iterm [$tile findITerm $pin]
                set source [expr {$iterm eq "NULL" ? "nothing" : [buffered_source [$iterm getNet]]}]
                if {$source ne $pin} {
                    fail "u_tile_$k/$pin is driven by $source, not by the port $pin"
                    incr wrong
                }
            }
        }
        if {!$wrong} {
            pass "each tile's 8 chains are strip chains 8k to 8k+7 through buffers alone, and every tile takes scan_en and test_mode from the ports"
        }
    }
}

puts "check_floorplan $level: $passes passed, $failures failed on $::env(CHECK_DB)"
if {$failures} { exit 1 }
