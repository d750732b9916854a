source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base $::env(ECO_BASE_DIR)
set source $::env(ECO_SOURCE)
set corners $::env(CORNERS)
set setup_margin $::env(SETUP_SLACK_MARGIN)
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} { set setup_margin $::env(ECO_SETUP_MARGIN) }
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} { set hold_margin $::env(ECO_HOLD_MARGIN) }
set report [open $::env(REPORTS_DIR)/6_0_eco.rpt w]
set stage_start [clock seconds]

source [file join [file dirname [info script]] eco_figures.tcl]

# Master, place and connections of every instance, supplies left out
proc instance_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        set pins [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set pins [[$iterm getMTerm] getName] [$net getName]
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $states
}

# ROUTED DATABASE
log_cmd read_db $base/$source.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# LEVEL'S OWN EDITS
# A level may change its netlist by odb ahead of the parasitics (the tile's
# useful skew, ECO_EDIT_TCL) or after them (the strip's clock chains, which
# are measured on the extracted parasitics, ECO_PRE_REPAIR_TCL). Either
# kind leaves the estimator unable to serve a repair in the same session
# (EST-0005 and EST-0104), so a round with edits makes no repair
# (ECO_REPAIR = 0) and the repair takes a round of its own.
set edit_tcl [expr {[info exists ::env(ECO_EDIT_TCL)] ? $::env(ECO_EDIT_TCL) : ""}]
set pre_repair_tcl [expr {[info exists ::env(ECO_PRE_REPAIR_TCL)] ? $::env(ECO_PRE_REPAIR_TCL) : ""}]
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
if {$repair && ($edit_tcl ne "" || $pre_repair_tcl ne "")} {
    utl::error FLW 970 "An ECO round with netlist edits cannot repair as well: set ECO_REPAIR=0"
}
# The level's own global-route settings (layer and region adjustments) hold
# for the nets that this round routes again, as at the first global route.
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}
log_cmd remove_fillers
log_cmd global_route -start_incremental
set states_before [instance_states $block]
if {$edit_tcl ne ""} {
    source $edit_tcl
}
# A level may also size cells through the resizer by a rule of its own
# (ECO_SIZE_TCL). Sized ahead of the parasitics, with no wire changed, the
# repair may follow in the same round; after them it stops with EST-0104.
if {[info exists ::env(ECO_SIZE_TCL)] && $::env(ECO_SIZE_TCL) ne ""} {
    source $::env(ECO_SIZE_TCL)
}

# PARASITICS
# Global-route estimates are set up first so that the nets that repair
# changes are estimated again, and the extracted SPEF then replaces them on
# every other net, at each corner.
if {$repair} {
    log_cmd estimate_parasitics -global_routing
}
foreach corner $corners {
    log_cmd read_spef -corner $corner $base/$source.spef
}
puts $report "ECO of $base/$source.odb, parasitics from $source.spef at $corners"

# CONSTRAINTS
# The SDC is read again with the tree built, as after clock tree synthesis,
# so that the port budgets count from the registers' mean clock arrival. It
# is read after the parasitics: at_mean_arrival picks its reference register
# when the SDC is read, and before them it picks one on unloaded wires,
# 10 to 15 ps away from the register that signoff picks on extracted wires.
set ::clock_tree_built 1
read_sdc $::env(TSE_SDC)
set_propagated_clock [all_clocks]
set before [corner_figures "BEFORE REPAIR (extracted)"]

if {$pre_repair_tcl ne ""} {
    source $pre_repair_tcl
}

# REPAIR
if {$repair} {
    log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
    log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    # A hold margin that some endpoints cannot reach (their setup slack
    # bars more delay) leaves repair_timing swapping buffers in and out for
    # hours, and -max_passes 1 did not stop it; ECO_HOLD_MAX_ITERATIONS caps
    # its iterations.
    set hold_args {}
    if {[info exists ::env(ECO_HOLD_MAX_ITERATIONS)] && $::env(ECO_HOLD_MAX_ITERATIONS) ne ""} {
        lappend hold_args -max_iterations $::env(ECO_HOLD_MAX_ITERATIONS)
    }
    if {[info exists ::env(ECO_HOLD_MAX_PASSES)] && $::env(ECO_HOLD_MAX_PASSES) ne ""} {
        lappend hold_args -max_passes $::env(ECO_HOLD_MAX_PASSES)
    }
    # A level may repair some hold endpoints its own way first
    # (ECO_PRE_HOLD_TCL, which sees hold_margin).
    if {[info exists ::env(ECO_PRE_HOLD_TCL)] && $::env(ECO_PRE_HOLD_TCL) ne ""} {
        source $::env(ECO_PRE_HOLD_TCL)
    }
    # A level may give repair_timing a smaller margin than the patch's
    # (ECO_HOLD_REPAIR_MARGIN): where an endpoint cannot reach the margin
    # without breaking setup, repair_timing -hold does not stop.
    set repair_hold_margin $hold_margin
    if {[info exists ::env(ECO_HOLD_REPAIR_MARGIN)] && $::env(ECO_HOLD_REPAIR_MARGIN) ne ""} {
        set repair_hold_margin $::env(ECO_HOLD_REPAIR_MARGIN)
    }
    log_cmd repair_timing -hold -hold_margin $repair_hold_margin {*}$hold_args -verbose
    # What repair_timing leaves under the margin gets buffers in front of
    # its endpoint (hold_patch.tcl), while setup at SS keeps 20 ps. On the
    # log_ready path into the log port buffer the repairs' hold buffers
    # before the patch bind setup, so a higher floor does not help.
    source [file join [file dirname [info script]] hold_patch.tcl]
    set patch_prefix hold_patch_[expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "eco"}]
    hold_patch $hold_margin 20 BUFx2_ASAP7_75t_R 10 $patch_prefix 4000
}
set repaired [corner_figures "AFTER REPAIR (changed nets estimated from global routing)"]
# A level's scripts may undo what they set for the repairs alone (a
# procedure eco_post_repair), before the changed nets are routed again.
if {[info procs eco_post_repair] ne ""} {
    eco_post_repair
}

# LEGALIZATION
# Only new, resized and edited cells may move, so every other placed cell is
# locked around the placer and released after it. A chain that the strip
# rebuilt keeps its names, so its cells are told apart by their place.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $states_before $name]} continue
    lassign [dict get $states_before $name] old_master old_location
    if {$old_master ne [[$inst getMaster] getName] || $old_location ne [$inst getLocation]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $pad -right $pad
log_cmd detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# CHANGED NETS
# A new, removed, resized or moved cell takes all its nets with it. A cell
# whose pins were only swapped or reconnected takes just those pins' nets,
# so a flop that gets a hold buffer keeps its clock wiring.
set states_after [instance_states $block]
set changed_nets [dict create]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name state} $states_after {
    lassign $state master location orient pins
    if {![dict exists $states_before $name]} {
        incr added
        foreach net [dict values $pins] { dict set changed_nets $net 1 }
        continue
    }
    lassign [dict get $states_before $name] old_master old_location old_orient old_pins
    if {$master ne $old_master || $location ne $old_location || $orient ne $old_orient} {
        if {$master ne $old_master} { incr resized } else { incr moved }
        foreach net [concat [dict values $pins] [dict values $old_pins]] { dict set changed_nets $net 1 }
        continue
    }
    foreach pin [lsort -unique [concat [dict keys $pins] [dict keys $old_pins]]] {
        set net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
        set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
        if {$net ne $old_net} {
            foreach changed [list $net $old_net] {
                if {$changed ne ""} { dict set changed_nets $changed 1 }
            }
        }
    }
}
dict for {name state} $states_before {
    if {[dict exists $states_after $name]} continue
    incr removed
    foreach net [dict values [lindex $state 3]] { dict set changed_nets $net 1 }
}

# The nets that repair buffered have lost their wires already. Those around
# a resized or moved cell keep them until here.
set clock_nets 0
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set change_line "cells: $added added, $removed removed, $resized resized, $moved moved by legalization; [dict size $changed_nets] nets to route again, $clock_nets of them clock nets"
puts $change_line
puts $report "\n$change_line"

# ROUTING
# A round of hold buffers in the strip's band leaves a little overflow
# (GRT-0116 without this), which detailed routing clears.
log_cmd global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# A level may prepare the routing of some nets (ECO_PRE_ROUTE_TCL), and
# take its aids away again after detailed routing (a procedure
# eco_post_route, when the script defines one).
if {[info exists ::env(ECO_PRE_ROUTE_TCL)] && $::env(ECO_PRE_ROUTE_TCL) ne ""} {
    source $::env(ECO_PRE_ROUTE_TCL)
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set_thread_count $::env(NUM_CORES)

# The router can stop on a pin without an access point (DRT-1231), on a net
# that repair never touched. That net's wires are removed as well and the
# route is run again.
set attempt 1
while {1} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {![llength $pins] || $attempt == 3} {
        # The database as the router got it, for finding the cause
        write_db $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
        error $message
    }
    foreach {line pin} $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts $report "detailed route $attempt stopped with DRT-1231 at $pin, net [$net getName] routed again"
    }
    flush $report
    incr attempt
}
set violations [drt::detailed_route_num_drvs]
if {[info procs eco_post_route] ne ""} {
    eco_post_route
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} { error "ECO: the design has unrouted nets" }

# FILL AND SUPPLIES
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# FIGURES AFTER ROUTING
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(OBJECTS_DIR)/6_0_eco.spef
foreach corner $corners {
    log_cmd read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco.spef
}
set after [corner_figures "AFTER ROUTING (extracted)"]

# SUMMARY
set minutes [expr {([clock seconds] - $stage_start) / 60.0}]
puts $report "\nSUMMARY\n"
puts $report "detailed route: $violations violations after the last iteration"
puts $report [format "run time: %.0f minutes on %d threads" $minutes $::env(NUM_CORES)]
puts $report [format "hold counted below %s ps, slack in ps\n" $hold_margin]
puts $report [format "%-24s %12s %12s %12s" "" "routed" "repaired" "ECO routed"]
foreach corner $corners {
    foreach key {setup_wns setup_tns setup_failing hold_wns hold_failing hold_below_margin slew_pins cap_pins} {
        puts $report [format "%-24s %12s %12s %12s" "$corner $key" \
            [dict get $before $corner $key] [dict get $repaired $corner $key] [dict get $after $corner $key]]
    }
}
close $report
