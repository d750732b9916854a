package require json

set failures 0
set passes 0
set pending {}

proc fail {key message} {
    puts "FAIL: $message"
    lappend ::pending [format "%-28s %s" $key $message]
    incr ::failures
}

proc pass {message} {
    puts "PASS: $message"
    incr ::passes
}

proc judge {holds key message} {
    if {$holds} { pass $message } else { fail $key $message }
}

# SPECIFICATION TARGETS
set utilization_target 52.0
set utilization_tolerance 1.0
set channel_limit 10.0
set aspect_target 8.0
set aspect_tolerance 0.03
set slvt_limit 28.0
set ir_limit 2.0
set rails {VDD VSS}

proc open_block {path} {
    if {![file exists $path]} { return "" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc micron {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

set tile_block [open_block $::env(TARGETS_TILE_DB)]
set strip_block [open_block $::env(TARGETS_STRIP_DB)]
if {$tile_block ne ""} {
    set die_size [lmap side [list [[$tile_block getDieArea] dx] [[$tile_block getDieArea] dy]] {micron $tile_block $side}]
}

# STARTING UTILIZATION
# The synthesized cells, with flops at their scan twins' size, and the macros
# over the tile's core, as the floorplan sized it.
if {$tile_block eq ""} {
    fail targets_utilization "no tile database $::env(TARGETS_TILE_DB)"
} elseif {![file exists $::env(TARGETS_SIZING)]} {
    fail targets_utilization "no tile sizing report $::env(TARGETS_SIZING)"
} else {
    set sizing [dict create]
    set handle [open $::env(TARGETS_SIZING)]
    foreach line [split [read $handle] \n] {
        if {[llength $line] >= 2} { dict set sizing [lindex $line 0] [lrange $line 1 end] }
    }
    close $handle
    set missing [lmap key {cell_area_um2 scan_growth_um2 macro_area_um2 die_um} {
        if {[dict exists $sizing $key] && [string is double -strict [lindex [dict get $sizing $key] 0]]} continue
        set key
    }]
    if {[llength $missing]} {
        fail targets_utilization "sizing report $::env(TARGETS_SIZING) lacks [join $missing {, }]"
    } elseif {abs([lindex $die_size 0] - [lindex [dict get $sizing die_um] 0]) > 0.001
              || abs([lindex $die_size 1] - [lindex [dict get $sizing die_um] 1]) > 0.001} {
        fail targets_utilization "sizing report $::env(TARGETS_SIZING) is for a die of [dict get $sizing die_um] um, not $die_size"
    } else {
        set core [$tile_block getCoreArea]
        set core_area [expr {[micron $tile_block [$core dx]] * [micron $tile_block [$core dy]]}]
        set used [expr {[dict get $sizing cell_area_um2] + [dict get $sizing scan_growth_um2] + [dict get $sizing macro_area_um2]}]
        set start [expr {100.0 * $used / $core_area}]
        judge [expr {abs($start - $utilization_target) <= $utilization_tolerance}] targets_utilization \
            [format "tile starting utilization %.1f%% (%.0f of %.0f um2 of core), target %.0f%% within %.0f point" \
                 $start $used $core_area $utilization_target $utilization_tolerance]
    }
}

# STRIP OUTLINE AND CHANNELS
if {$strip_block eq ""} {
    fail targets_outline "no strip database $::env(TARGETS_STRIP_DB)"
    fail targets_channels "no strip database $::env(TARGETS_STRIP_DB)"
} else {
    set die [$strip_block getDieArea]
    set width [micron $strip_block [$die dx]]
    set height [micron $strip_block [$die dy]]
    set aspect [expr {$width / $height}]
    judge [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] targets_outline \
        [format "strip outline %.1f x %.1f um, %.2f to 1, target %.0f to 1 within %.0f%%" \
             $width $height $aspect $aspect_target [expr {100 * $aspect_tolerance}]]

    set tiles {}
    set tile_size {}
    foreach inst [$strip_block getInsts] {
        if {![regexp {^u_tile_([0-7])$} [$inst getName]] || ![$inst isPlaced]} continue
        lappend tiles [$inst getBBox]
        set tile_size [list [micron $strip_block [[$inst getMaster] getWidth]] [micron $strip_block [[$inst getMaster] getHeight]]]
    }
    if {[llength $tiles] != 8} {
        fail targets_channels "[llength $tiles] placed tiles u_tile_0 to u_tile_7 in the strip, not 8"
    } elseif {$tile_block ne "" && (abs([lindex $tile_size 0] - [lindex $die_size 0]) > 0.001
                                    || abs([lindex $tile_size 1] - [lindex $die_size 1]) > 0.001)} {
        fail targets_channels "the strip holds tiles of $tile_size um, the tile database is $die_size um"
    } else {
        set tiles [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $tiles]
        set channels {}
        for {set k 1} {$k < 8} {incr k} {
            lappend channels [micron $strip_block [expr {[[lindex $tiles $k] xMin] - [[lindex $tiles [expr {$k - 1}]] xMax]}]]
        }
        set narrowest [tcl::mathfunc::min {*}$channels]
        set widest [tcl::mathfunc::max {*}$channels]
        judge [expr {$narrowest > 0 && $widest <= $channel_limit}] targets_channels \
            [format "channels between tiles %.3f to %.3f um, at most %.0f um" $narrowest $widest $channel_limit]
    }
}

# SLVT SHARE
# Every standard cell counts but those of LEF class CORE SPACER (fill and
# decap) and CORE WELLTAP, which carry no logic and come in whatever flavour
# fills the gap. ASAP7 names an SLVT cell with the suffix _SL.
foreach level {tile strip} block [list $tile_block $strip_block] {
    if {$block eq ""} {
        fail targets_slvt_$level "no $level database to count SLVT cells in"
        continue
    }
    set cells 0
    set slvt 0
    set physical_slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set is_slvt [string match *_SL [$master getName]]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            incr physical_slvt $is_slvt
            continue
        }
        incr cells
        incr slvt $is_slvt
    }
    if {$cells == 0} {
        fail targets_slvt_$level "no standard cells in the $level database"
        continue
    }
    set share [expr {100.0 * $slvt / $cells}]
    judge [expr {$share <= $slvt_limit}] targets_slvt_$level \
        [format "%s SLVT share %.1f%% (%d of %d cells; %d SLVT fill, decap and tap not counted), at most %.0f%%" \
             $level $share $slvt $cells $physical_slvt $slvt_limit]
}

# STATIC IR DROP
# Each level's worst drop per rail is the item drop/RAIL of its signoff ir
# check, read as its leading number in percent of the supply. The two levels'
# drops add, since the tile's grid hangs from the strip's.
proc level_drops {level path db_path} {
    set top [dict get {tile tse_tile strip tse_strip} $level]
    if {![file exists $path]} { error "no signoff report $path" }
    set handle [open $path]
    set report [json::json2dict [read $handle]]
    close $handle
    if {![dict exists $report top] || [dict get $report top] ne $top} { error "$path is not a report on $top" }
    if {[file exists $db_path] && [file mtime $path] < [file mtime $db_path]} { error "$path is older than $db_path" }
    if {![dict exists $report checks ir]} { error "$path has no ir check" }
    set ir [dict get $report checks ir]
    if {![dict exists $ir figures ir_drop_pct value]} { error "$path has no figure ir_drop_pct" }
    set drops [dict create]
    foreach item [dict get $ir items] {
        if {![regexp {^drop/(.+)$} [dict get $item name] -> rail]} continue
        if {![regexp {^([0-9.eE+-]+) % } [dict get $item text] -> value] || ![string is double -strict $value]} {
            error "$path: drop/$rail reads '[dict get $item text]'"
        }
        dict set drops $rail $value
    }
    set worst [dict get $ir figures ir_drop_pct value]
    if {[dict size $drops] && abs([tcl::mathfunc::max {*}[dict values $drops]] - $worst) > 1e-3 * max(1.0, $worst)} {
        error "$path: the rails' drops [dict values $drops] do not give its ir_drop_pct $worst"
    }
    return $drops
}

set drops [dict create]
set unread [dict create]
foreach level {tile strip} path [list $::env(TARGETS_TILE_REPORT) $::env(TARGETS_STRIP_REPORT)] \
        db_path [list $::env(TARGETS_TILE_DB) $::env(TARGETS_STRIP_DB)] {
    if {[catch {dict set drops $level [level_drops $level $path $db_path]} message]} {
        dict set unread $level $message
    }
}
foreach rail $rails {
    set parts {}
    set reasons {}
    foreach level {tile strip} {
        if {[dict exists $drops $level $rail]} {
            lappend parts [dict get $drops $level $rail]
        } elseif {[dict exists $unread $level]} {
            lappend reasons "[dict get $unread $level]"
        } else {
            lappend reasons "no item drop/$rail in the $level's report"
        }
    }
    if {[llength $reasons]} {
        fail targets_ir_$rail "static IR drop on $rail not measured: [join $reasons {; }]"
        continue
    }
    set total [expr {[lindex $parts 0] + [lindex $parts 1]}]
    judge [expr {$total <= $ir_limit}] targets_ir_$rail \
        [format "static IR drop on %s %.3f%% (tile %.3f%% + strip %.3f%%), at most %.0f%%" \
             $rail $total {*}$parts $ir_limit]
}

# VERDICT
if {[llength $pending]} {
    puts "\nRows for signoff/pending:"
    foreach row $pending { puts $row }
}
puts "\ncheck_targets: $passes passed, $failures failed"
if {$failures} {
    puts "TARGETS FAIL"
    exit 1
}
puts "TARGETS PASS"
