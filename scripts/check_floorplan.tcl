# Holds a placed level and the flow's settings to the floorplan and scan
# targets. Run in openroad from the repository root:
#   CHECK_LEVEL=tile CHECK_DB=placed.odb CHECK_SETTINGS=flow/tile/config.mk \
#   CHECK_SIZING=floorplan_sizing.rpt openroad -exit scripts/check_floorplan.tcl
# Every failed target prints a FAIL line, and the run exits with 1.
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
# for the strip, its own cells over the band's rows.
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
    set area_name "cells and taps over the band's rows"
    set placed_util [expr {100.0 * $placed_area / $row_area}]
}
if {$placed_util <= 70.0} {
    pass [format "placed utilization %.1f%% (%s), at most 70%%" $placed_util $area_name]
} else {
    fail [format "placed utilization %.1f%% (%s) is above 70%%" $placed_util $area_name]
}

# KEEP-OUTS
# No cell may stand inside a macro's halo, the rows' keep-out around it.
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

# MACRO ORIENTATION
set wrong 0
foreach macro $macros {
    if {[$macro getOrient] ni {R0 MY}} {
        fail "macro [$macro getName] is [$macro getOrient], where only R0 and MY are allowed"
        incr wrong
    }
}
if {!$wrong} { pass "[llength $macros] macros in R0 or MY" }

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

# PIN SIDES
set signal_layer_limit [limit signoff/$level.limits.toml routing top_layer]
set supply_layer_limit [limit signoff/$level.limits.toml routing top_supply_layer]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $signal_layer_limit] getRoutingLevel]
set misplaced 0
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
    if {$level eq "tile" || ![regexp {^(ahb_|clk_ahb|rst_ahb_n)} $name]} {
        if {!$south} {
            fail "port $name is not on the south edge"
            incr misplaced
        }
    } elseif {!$north || [$layer getName] ne "M7"} {
        fail "port $name is not on the north edge on M7"
        incr misplaced
    }
}
if {!$misplaced} { pass "every port on its edge and layer, signals up to $signal_layer_limit, supplies on $supply_layer_limit" }

# Strip: AHB pins above tiles 3 and 4, and tile k's chains below tile k
if {$level eq "strip"} {
    set tiles [dict create]
    foreach macro $macros {
        if {[regexp {^u_tile_([0-7])$} [$macro getName] -> k]} { dict set tiles $k [$macro getBBox] }
    }
    if {[dict size $tiles] != 8} { fail "[dict size $tiles] tiles found, not 8" }
    set strays 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
        set x [[[lindex [$bterm getBPins] 0] getBBox] xCenter]
        if {[regexp {^(ahb_|clk_ahb|rst_ahb_n)} $name] && [dict size $tiles] == 8} {
            if {$x < [[dict get $tiles 3] xMin] || $x > [[dict get $tiles 4] xMax]} {
                fail "port $name is not above tiles 3 and 4"
                incr strays
            }
        }
        if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain] && $chain < 64 && [dict size $tiles] == 8} {
            set box [dict get $tiles [expr {$chain / 8}]]
            if {$x < [$box xMin] || $x > [$box xMax]} {
                fail "port $name is not below tile [expr {$chain / 8}]"
                incr strays
            }
        }
    }
    if {!$strays} { pass "AHB pins above tiles 3 and 4, each tile's scan pins below that tile" }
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

# Strip: the outline's aspect, and the channels between the tiles
if {$level eq "strip" && [dict size $tiles] == 8} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    set target [setting STRIP_ASPECT]
    if {$target ne "" && abs($aspect / $target - 1.0) <= 0.03} {
        pass [format "strip outline %.1f x %.1f um, %.2f to 1 against %s" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $aspect $target]
    } else {
        fail [format "strip outline %.1f x %.1f um is %.2f to 1, more than 3%% off %s" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $aspect $target]
    }
    set channels {}
    for {set k 1} {$k < 8} {incr k} {
        lappend channels [expr {([[dict get $tiles $k] xMin] - [[dict get $tiles [expr {$k - 1}]] xMax]) / $dbu}]
    }
    if {[tcl::mathfunc::min {*}$channels] > 0 && [tcl::mathfunc::max {*}$channels] <= 10.0} {
        pass [format "channels between tiles %.3f to %.3f um, at most 10 um" [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
    } else {
        fail "channels between tiles of $channels um, where 0 to 10 um is allowed"
    }
}

set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
if {abs([$clock_pin xCenter] - $middle) <= $dbu} {
    pass "clk_core pin at the middle of the south edge"
} else {
    fail [format "clk_core pin %.2f um from the middle of the south edge" [expr {abs([$clock_pin xCenter] - $middle) / $dbu}]]
}

# ROUTING LAYERS
foreach {name expected} [list MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER $signal_layer_limit] {
    if {[setting $name] eq $expected} { pass "$name is $expected" } else { fail "$name is [setting $name], the target is $expected" }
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

puts "check_floorplan $level: $passes passed, $failures failed"
if {$failures} { exit 1 }
