#!/usr/bin/env tclsh
# Usage: ci_verdict.tcl REPORT_DIR MODE...
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply. A missing or unfinished report fails.
lassign $argv out
set modes [lrange $argv 1 end]
set failures {}

proc report_lines {path} {
    if {![file exists $path]} {
        lappend ::failures "missing report $path"
        return {}
    }
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    return $lines
}

# CONSTRAINTS
foreach mode $modes {
    if {![file exists $out/complete_$mode]} { lappend failures "reports of mode $mode are unfinished" }
    foreach line [report_lines $out/sdc_$mode.log] {
        if {[regexp {WARNING|ERROR} $line]} { lappend failures "$mode SDC: $line" }
    }
    foreach line [report_lines $out/check_setup_$mode.rpt] {
        if {[string trim $line] ne ""} { lappend failures "$mode check_setup: $line" }
    }
}

# PLACEMENT AND MACROS
foreach line [report_lines $out/placement.log] {
    if {[regexp {failed|ERROR|violation} $line]} { lappend failures "placement: $line" }
}
set macro_count -1
foreach line [report_lines $out/macros.rpt] {
    if {[regexp {^macro (\S+) \S+ status (\S+) orient (\S+) inside_core (\d)} $line -> name status orient inside]} {
        if {$status ni {FIRM FIXED LOCKED}} { lappend failures "macro $name is $status" }
        if {!$inside} { lappend failures "macro $name lies outside the core" }
    } elseif {[regexp {^overlap} $line]} {
        lappend failures "macros: $line"
    } elseif {[regexp {^macros (\d+)} $line -> macro_count]} {
    } else {
        lappend failures "macros: unread line: $line"
    }
}
if {$macro_count < 0} { lappend failures "macros: no count in the report" }

# SUPPLIES
set connected 0
foreach line [report_lines $out/power_grid.log] {
    if {[regexp {All shapes on net (VDD|VSS) are connected} $line]} {
        incr connected
    } elseif {[regexp {WARNING|ERROR|failed} $line]} {
        lappend failures "power grid: $line"
    }
}
if {$connected != 2} { lappend failures "power grid: VDD and VSS were not both reported connected" }
set open_count -1
foreach line [report_lines $out/supply_pins.rpt] {
    if {[regexp {^unconnected_supply_pins (\d+)} $line -> open_count]} continue
    if {[regexp {^unconnected } $line]} continue
    lappend failures "supply pins: unread line: $line"
}
if {$open_count != 0} { lappend failures "supply pins: $open_count unconnected" }

foreach failure [lrange $failures 0 49] { puts "FAIL: $failure" }
if {[llength $failures] > 50} { puts "FAIL: ... [expr {[llength $failures] - 50}] more" }
if {[llength $failures]} {
    puts "ci-flow: [llength $failures] failures"
    exit 1
}
puts "ci-flow: constraints, macros and supplies are clean in modes $modes"
