# DETAILED ROUTE AGAIN, IN A SESSION OF ITS OWN
# Follows an ECO round (eco.tcl) whose detailed route ends with violations.
#
# When the round's router stops with DRT-1231 and is run again in the same
# session, the second run keeps markers of the first: in the strip's repair
# rounds 4, 5 and 7 it ended with 675, 295 and 214 violations, unchanged
# from about its 7th iteration to its 64th, with each of those iterations
# over in under a second, since its workers found nothing to repair there.
# Read into a new session, repair round 7's database had 27 violations after
# the router's first pass (runs/strip-route-6.rst). Rounds that did not stop
# (repair rounds 2 and 3) routed clean in one run.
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

# The router can stop here too on a pin without an access point (DRT-1231):
# in release run 3's repair round it stopped on the scan enable pin of a
# band register whose net the round's own route had wired after the same
# stop. As in eco.tcl, that net's wires are removed and the route is run
# again, up to five times.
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
