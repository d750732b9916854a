set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set session "$mode $corner"
set key "${mode}_$corner"
set skew_limit 100.0
set failures 0
set pending {}

proc fail {name message} {
    puts "FAIL: $::session: $message"
    lappend ::pending [format "%-28s %s" flat_${name}_$::key "$::session: $message"]
    incr ::failures
}

proc pass {message} {
    puts "PASS: $::session: $message"
}

proc finish {} {
    foreach row $::pending { puts "PENDING: $row" }
    puts "FLAT $::session: [expr {$::failures ? {FAIL} : {PASS}}]"
    exit [expr {$::failures ? 1 : 0}]
}

# INPUTS
# A missing netlist, SPEF or Liberty file stops the session: flat timing
# without parasitics of both levels would read far better than the layout.
set inputs [list strip netlist $::env(FLAT_STRIP_NETLIST) tile netlist $::env(FLAT_TILE_NETLIST) \
                strip SPEF $::env(FLAT_STRIP_SPEF) tile SPEF $::env(FLAT_TILE_SPEF) \
                strip SDC constraints/strip_$mode.sdc]
foreach {level kind path} $inputs {
    if {![file readable $path]} { fail inputs "no $level $kind $path" }
}
set libraries $::env(FLAT_LIBERTY)
if {[llength $libraries] == 0} { fail inputs "no Liberty files for $corner" }
foreach path $libraries {
    if {![file readable $path]} { fail inputs "no Liberty file $path" }
}
if {$failures} finish

# DESIGN
foreach path $libraries { read_liberty $path }
read_verilog $::env(FLAT_STRIP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design tse_strip

set tiles [get_cells -quiet {u_tile_*}]
if {[llength $tiles] != 8} {
    fail inputs "[llength $tiles] tile instances in the strip, not 8"
    finish
}
foreach tile $tiles {
    if {[get_property $tile ref_name] ne "tse_tile" || [get_property $tile is_hierarchical] != 1} {
        fail inputs "[get_full_name $tile] is not linked to the tile's netlist"
        finish
    }
}

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
proc read_parasitics {} {
    read_spef $::env(FLAT_STRIP_SPEF)
    for {set k 0} {$k < 8} {incr k} {
        read_spef -path u_tile_$k $::env(FLAT_TILE_SPEF)
    }
}
read_parasitics

# CONSTRAINTS
# The strip's SDC times the tile through views that already hold the
# memories' derate. Flat, the memories are cells of their own, so the tile's
# 10% derate on their typical-only arcs is set here.
set clock_tree_built 1
source constraints/strip_$mode.sdc
set_propagated_clock [all_clocks]
set memory_cells [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_128x64}]
if {[llength $memory_cells] != 4} {
    fail inputs "[llength $memory_cells] of the 4 memory views are loaded"
    finish
}
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells

# A clock gate whose SE is held at 1 passes no rising edge in OpenSTA, which
# leaves two thirds of the registers unclocked in shift mode. Its SE is held
# at 0 here instead, so the clock reaches them through the same arc and the
# gate's enable is timed as in functional mode.
if {$mode eq "shift"} {
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
    }
}

# The SDC's set_load comes after the SPEF, and OpenSTA times a later load
# wrongly until the SPEF is read again. The tiles' SPEF is read again too,
# or the nets across the tiles' boundary lose their tile half.
read_parasitics

# ANNOTATION
# Drivers whose net has no load (unused memory outputs, the clock tree's
# dummy loads) need no parasitics.
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
set annotation_report $report_dir/$key.annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_report
set handle [open $annotation_report]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count drivers partial]} {
    fail parasitics "report_parasitic_annotation gave no counts (see $annotation_report)"
} else {
    set missing {}
    foreach name [split [string trim $drivers] \n] {
        set name [string trim $name]
        set driver [get_pins -quiet $name]
        if {[llength $driver]} {
            set net [get_nets -quiet -of_objects $driver]
        } else {
            set net [get_nets -quiet $name]
        }
        if {[llength $net] == 0 || $net eq "NULL"} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend missing $name }
    }
    if {[llength $missing] || $partial} {
        fail parasitics "[llength $missing] loaded drivers without parasitics and $partial partly without (see $annotation_report)"
    } else {
        pass "every loaded driver annotated ($count unloaded left out)"
    }
}

# SLACK
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/$key.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/$key.hold.rpt
foreach check {setup hold} side {-max -min} {
    set worst [sta::worst_slack $side]
    set total [sta::total_negative_slack $side]
    if {![string is double -strict $worst] || $worst > 1e29} {
        fail $check "no $check path was timed"
        continue
    }
    set text [format "%s WNS %.1f ps, TNS %.1f ps" $check $worst $total]
    if {$worst >= 0} { pass $text } else { fail $check $text }
}

# SKEW
# Every edge-triggered register on clk_core, in the spine and in all eight
# tiles. Clock gates (latches) and memories are left out. A pin's arrival is
# the mean of its early and late arrival, so the derates' spread does not
# read as skew.
set earliest ""
set latest ""
set ranges [dict create]
set unclocked {}
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set name [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
        lappend unclocked $name
        continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival $name] }
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival $name] }
    set level [expr {[string match u_tile_* $name] ? "tiles" : "spine"}]
    if {[dict exists $ranges $level]} {
        lassign [dict get $ranges $level] count low high
        dict set ranges $level [list [incr count] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    } else {
        dict set ranges $level [list 1 $arrival $arrival]
    }
}
if {[llength $unclocked]} {
    fail skew "[llength $unclocked] clk_core registers get no clock edge, such as [lindex $unclocked 0]"
} elseif {[dict size $ranges] != 2} {
    fail skew "clk_core registers only in the [dict keys $ranges]: both levels must have some"
} else {
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set text [format "clk_core skew %.1f ps, at most %.0f ps; %d tile registers %.1f to %.1f ps, %d spine registers %.1f to %.1f ps; earliest %s, latest %s" \
                  $skew $skew_limit {*}[dict get $ranges tiles] {*}[dict get $ranges spine] [lindex $earliest 1] [lindex $latest 1]]
    if {$skew <= $skew_limit} { pass $text } else { fail skew $text }
}

finish
