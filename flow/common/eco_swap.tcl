# ECO round by threshold-voltage swap on a routed database.
#
# The kit's LVT, RVT and SLVT flavours of a cell share its outline and pin
# shapes and differ only in the implant, so a swap changes no wire and needs
# no routing: the round reads the routed database and its extracted
# parasitics, moves the gates on the slow corner's setup paths below
# ECO_SWAP_MARGIN (ps) to SLVT, checks hold at the fast corner after each
# round, takes back any swap on a fast hold path below ECO_SWAP_HOLD_FLOOR
# (ps), and writes 6_1_fill.odb and .sdc of its own variant. The flow's final
# report then extracts and reports it again, and its GDS step streams it.
#
# Only combinational gates and data buffers are swapped, and the paths' own
# flops where ECO_SWAP_FLOPS = 1: no latch, clock gate or clock buffer, and
# no cell marked dont_touch.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base $::env(ECO_BASE_DIR)
set source $::env(ECO_SOURCE)
set corners $::env(CORNERS)
set setup_corner [lindex $corners 0]
set hold_corner [lindex $corners end]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set swap_margin [expr {[info exists ::env(ECO_SWAP_MARGIN)] ? $::env(ECO_SWAP_MARGIN) : 10}]
set hold_floor [expr {[info exists ::env(ECO_SWAP_HOLD_FLOOR)] ? $::env(ECO_SWAP_HOLD_FLOOR) : 5}]
set rounds [expr {[info exists ::env(ECO_SWAP_ROUNDS)] ? $::env(ECO_SWAP_ROUNDS) : 4}]
set report [open $::env(REPORTS_DIR)/6_0_eco.rpt w]
set stage_start [clock seconds]

source [file join [file dirname [info script]] eco_figures.tcl]

log_cmd read_db $base/$source.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
set block [ord::get_db_block]
foreach corner $corners {
    log_cmd read_spef -corner $corner $base/$source.spef
}
# The SDC follows the parasitics, as in eco.tcl: the port budgets' reference
# register is picked when the SDC is read.
set ::clock_tree_built 1
read_sdc $::env(TSE_SDC)
set_propagated_clock [all_clocks]
puts $report "Threshold-voltage swap on $base/$source.odb, parasitics from $source.spef at $corners"
puts $report "setup paths below $swap_margin ps at $setup_corner, hold floor $hold_floor ps at $hold_corner"
set before [corner_figures "BEFORE SWAP (extracted)"]

# Share of SLVT cells among the standard cells, for the targets' Vt limit
proc slvt_share {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    return [format "%d of %d cells, %.2f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
puts $report "SLVT before: [slvt_share $block]"

# A gate may be swapped if it is a plain gate off the clock network. With
# ECO_SWAP_FLOPS = 1 the path's own flops may be swapped too (a faster
# clock-to-output and setup time); their clock pins keep their nets.
set ::swap_flops [expr {[info exists ::env(ECO_SWAP_FLOPS)] && $::env(ECO_SWAP_FLOPS) eq "1"}]
proc swappable {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(.*)_(L|R)$} $name]} { return 0 }
    if {[$inst isDoNotTouch]} { return 0 }
    if {$::swap_flops && [regexp {^(DFF|SDF)} $name]} { return 1 }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|DLH|ASYNC|TIE|DECAP|TAP|FILL)} $name]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

# Instances on a path, from its pins, as database and timer instances. Names are
# taken from the database, since the timer's names drop the escapes of
# bus brackets (g_layer[3] for g_layer\[3\]).
proc path_instances {path_end} {
    set insts [dict create]
    foreach pin [[$path_end path] pins] {
        set cell [lindex [get_cells -quiet -of_objects $pin] 0]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        dict set insts [$inst getName] [list $inst $cell]
    }
    return $insts
}

set swapped [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes $setup_corner -slack_max $swap_margin \
                  -group_path_count 1000 -endpoint_path_count 4]
    set count 0
    foreach path_end $ends {
        dict for {name pair} [path_instances $path_end] {
            lassign $pair inst cell
            if {[dict exists $swapped $name] || ![swappable $inst]} continue
            set old [[$inst getMaster] getName]
            regsub {_(L|R)$} $old _SL new
            set lib_cell [lindex [get_lib_cells */$new] 0]
            if {$lib_cell eq ""} continue
            replace_cell $cell $lib_cell
            dict set swapped $name $old
            incr count
        }
    }
    set wns [format %.1f [sta::worst_slack -max -scene $setup_corner]]
    puts $report "round $round: [llength $ends] setup paths below $swap_margin ps, $count gates swapped, setup WNS $wns ps"
    if {$count == 0} break
}

# Hold at the fast corner: a swap on a path that is now short is taken back
set taken_back 0
foreach path_end [find_timing_paths -path_delay min -scenes $hold_corner -slack_max $hold_floor \
                      -group_path_count 10000 -endpoint_path_count 4] {
    dict for {name pair} [path_instances $path_end] {
        lassign $pair inst cell
        if {![dict exists $swapped $name]} continue
        set lib_cell [lindex [get_lib_cells */[dict get $swapped $name]] 0]
        replace_cell $cell $lib_cell
        dict unset swapped $name
        incr taken_back
    }
}
puts $report "hold at $hold_corner below $hold_floor ps: $taken_back swaps taken back"

# A guard: paths from the pins named in ECO_SWAP_GUARD_FROM keep
# ECO_SWAP_GUARD_FLOOR (ps) of hold at the fast corner. The strip's
# log_ready round raises hold on the paths from log_ready for flat timing,
# which reads them 17.2 ps worse than the strip does, and the general floor
# alone lets a swap take that margin back.
if {[info exists ::env(ECO_SWAP_GUARD_FROM)] && $::env(ECO_SWAP_GUARD_FROM) ne ""} {
    set guard_floor $::env(ECO_SWAP_GUARD_FLOOR)
    set guard_pins [get_ports $::env(ECO_SWAP_GUARD_FROM)]
    if {[llength $guard_pins] == 0} { utl::error FLW 978 "Swap guard: no port $::env(ECO_SWAP_GUARD_FROM)" }
    set guard_back 0
    foreach path_end [find_timing_paths -path_delay min -scenes $hold_corner -from $guard_pins -slack_max $guard_floor \
                          -group_path_count 10000 -endpoint_path_count 4] {
        dict for {name pair} [path_instances $path_end] {
            lassign $pair inst cell
            if {![dict exists $swapped $name]} continue
            set lib_cell [lindex [get_lib_cells */[dict get $swapped $name]] 0]
            replace_cell $cell $lib_cell
            dict unset swapped $name
            incr guard_back
        }
    }
    puts $report "hold at $hold_corner from $::env(ECO_SWAP_GUARD_FROM) below $guard_floor ps: $guard_back swaps taken back"
    set guard_worst [find_timing_paths -path_delay min -scenes $hold_corner -from $guard_pins -group_path_count 1]
    puts $report [format "hold at %s from %s after the swap: %.1f ps" $hold_corner $::env(ECO_SWAP_GUARD_FROM) \
                      [get_property [lindex $guard_worst 0] slack]]
}
puts $report "\nswapped gates ([dict size $swapped]):"
dict for {name old} $swapped {
    regsub {_(L|R)$} $old _SL new
    puts $report "  $name  $old -> $new"
}
puts $report "SLVT after: [slvt_share $block]"
set after [corner_figures "AFTER SWAP (extracted parasitics of the unchanged wires)"]

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

set minutes [expr {([clock seconds] - $stage_start) / 60.0}]
puts $report "\nSUMMARY\n"
puts $report "no routing: [dict size $swapped] gates changed flavour, no wire changed"
puts $report [format "run time: %.0f minutes" $minutes]
puts $report [format "hold counted below %s ps, slack in ps\n" $hold_margin]
puts $report [format "%-24s %12s %12s" "" "routed" "swapped"]
foreach corner $corners {
    foreach key {setup_wns setup_tns setup_failing hold_wns hold_failing hold_below_margin slew_pins cap_pins} {
        puts $report [format "%-24s %12s %12s" "$corner $key" [dict get $before $corner $key] [dict get $after $corner $key]]
    }
}
close $report
