# DETAILED ROUTE AGAIN, IN A SESSION OF ITS OWN
# Follows an ECO round (eco.tcl) whose detailed route ends with violations.
#
# When the round's router stops with DRT-1231 and is run again in the same
# session, the second run keeps markers of the first and ends with hundreds
# of violations that no iteration changes. Read into a new session, the same
# database routes clean.
#
# The stage reads the round's 6_1_fill.odb, takes the fill out, routes the
# design again from its own wires and guides, fills it again and writes
# 6_1_fill.odb in place. A route that still ends with violations, or with a
# net left open, fails the session; the recipe then runs this script once
# more, in a new session, from that result (strip_reroute in flow/eco.mk).
source $::env(SCRIPTS_DIR)/util.tcl

set results $::env(RESULTS_DIR)
set report [open $::env(REPORTS_DIR)/6_0_eco.rpt a]
set stage_start [clock seconds]

log_cmd read_db $results/6_1_fill.odb
log_cmd remove_fillers

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_reroute_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set_thread_count $::env(NUM_CORES)

# A net that the last route left in a fault with a hardened tile, on a layer
# that the tile obstructs, has its wires removed, and the layer above it,
# which the tile leaves open, is obstructed along that edge of the tile for
# this route: over the tile's outer gcell and 0.1 um beyond its edge. An AHB
# channel net's lane (flow/strip/eco_channel.tcl) starts in the tile's edge
# gcell, where the router can take an M7 track just inside the tile, and the
# M6 ends of its V6 vias then short to the tile's M6 obstruction. Pulling
# the guides back from the edge does not help, since the router takes a
# guide's whole gcell. The
# obstructions go before the database is written. The last route's report
# is the newer of the round's and this script's.
proc last_drc_report {} {
    set newest ""
    foreach name {6_0_eco_drc.rpt 6_0_eco_reroute_drc.rpt} {
        set path $::env(REPORTS_DIR)/$name
        if {![file exists $path]} continue
        if {$newest eq "" || [file mtime $path] > [file mtime $newest]} { set newest $path }
    }
    return $newest
}
proc obstruct_block_edges {block report} {
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} { error "ECO reroute: the database has no gcell grid" }
    set gx [$grid getGridX]
    set gy [$grid getGridY]
    set beyond [expr {round(0.1 * $dbu)}]
    set drc [last_drc_report]
    if {$drc eq ""} { error "ECO reroute: no detailed-route report of the last route" }
    set obstructions {}
    set nets {}
    set edges {}
    set in [open $drc]
    set srcs ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*srcs:} $line]} { set srcs $line; continue }
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line - fx0 fy0 fx1 fy1 layer_name]} continue
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] >= $top_level} continue
        set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
        foreach {- inst_name} [regexp -all -inline {inst:(\S+)} $srcs] {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
            set faulty {}
            foreach {- net_name} [regexp -all -inline {net:(\S+)} $srcs] {
                set net [$block findNet $net_name]
                if {$net ne "NULL" && ![$net isSpecial]} { lappend faulty $net_name }
            }
            if {![llength $faulty]} continue
            lappend nets {*}$faulty
            # The tile's edge nearest the fault
            set box [$inst getBBox]
            set cx [expr {round(($fx0 + $fx1) / 2.0 * $dbu)}]
            set cy [expr {round(($fy0 + $fy1) / 2.0 * $dbu)}]
            set away [dict create west [expr {$cx - [$box xMin]}] east [expr {[$box xMax] - $cx}] \
                                  south [expr {$cy - [$box yMin]}] north [expr {[$box yMax] - $cy}]]
            set side [lindex [lsort -stride 2 -index 1 -integer $away] 0]
            set key "$inst_name $side [$above getName]"
            if {[dict exists $edges $key]} continue
            dict set edges $key 1
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            switch $side {
                east  { set x0 [gcell_start $gx [$box xMax]]; set x1 [expr {[$box xMax] + $beyond}] }
                west  { set x1 [gcell_end $gx [$box xMin]];   set x0 [expr {[$box xMin] - $beyond}] }
                north { set y0 [gcell_start $gy [$box yMax]]; set y1 [expr {[$box yMax] + $beyond}] }
                south { set y1 [gcell_end $gy [$box yMin]];   set y0 [expr {[$box yMin] - $beyond}] }
            }
            lappend obstructions [odb::dbObstruction_create $block $above $x0 $y0 $x1 $y1]
            set line "detailed route again: [join [lsort -unique $faulty] {, }] in a fault with $inst_name on $layer_name ([file tail $drc]): [$above getName] obstructed over [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] for this route"
            puts $line
            puts $report $line
        }
    }
    close $in
    foreach net_name [lsort -unique $nets] {
        set net [$block findNet $net_name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts $report "detailed route again: $net_name's wires removed"
    }
    flush $report
    return $obstructions
}
# The start of the gcell that holds the coordinate just inside the upper
# edge at edge, and the end of the one just inside the lower edge at edge
proc gcell_start {lines edge} {
    set start [lindex $lines 0]
    foreach line $lines { if {$line < $edge} { set start $line } }
    return $start
}
proc gcell_end {lines edge} {
    foreach line $lines { if {$line > $edge} { return $line } }
    error "ECO reroute: no gcell line beyond $edge"
}
set reroute_obstructions [obstruct_block_edges [ord::get_db_block] $report]

# The router can stop here too on a pin without an access point (DRT-1231).
# As in eco.tcl, that net's wires are removed and the route is run again, up
# to five times.
set block [ord::get_db_block]
set attempt 1
while {1} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {![llength $pins] || $attempt == 5} {
        error $message
    }
    foreach {line pin} $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts $report "detailed route again, attempt $attempt, stopped with DRT-1231 at $pin, net [$net getName] routed again"
    }
    flush $report
    incr attempt
}
set violations [drt::detailed_route_num_drvs]

foreach obstruction $reroute_obstructions { odb::dbObstruction_destroy $obstruction }
if {[llength $reroute_obstructions]} { puts $report "detailed route again: [llength $reroute_obstructions] obstructions removed after routing" }

check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_reroute_antennas.log
if {![design_is_routed]} { error "ECO reroute: the design has unrouted nets" }

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
log_cmd write_db $results/6_1_fill.odb

set minutes [expr {([clock seconds] - $stage_start) / 60.0}]
puts $report "\nDETAILED ROUTE AGAIN, IN A NEW SESSION (eco_reroute.tcl)\n"
puts $report "detailed route: $violations violations after the last iteration"
puts $report [format "run time: %.0f minutes on %d threads" $minutes $::env(NUM_CORES)]
close $report
if {$violations > 0} {
    utl::error FLW 979 "ECO reroute: $violations detailed-route violations left ($::env(REPORTS_DIR)/6_0_eco_reroute_drc.rpt)"
}
