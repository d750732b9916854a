# Slew swap on the strip's final database (strip-swap-log, flow/strip/log_ready.mk).
#
# The log_ready rounds hold the AHB channel's buffered nets from their
# repairs (their guides come from eco_channel.tcl), so a slew miss on such a
# net, at the end of about 150 um of M5 up the channel, outlives them.
#
# This step reads ECO_BASE_DIR/ECO_SOURCE.odb with the parasitics in
# ECO_SPEF (the last routed round's: the swaps before it changed no wire),
# and moves the driver of each pin over its slew limit, at any corner, to
# SLVT. The kit's flavours of a cell share its outline and pin shapes, so no
# wire changes. A swap whose driver then has a hold path under
# ECO_SWAP_HOLD_FLOOR ps at the fast corner is taken back. Only plain gates
# and data buffers are swapped: no flop, latch, clock gate or clock buffer,
# and no cell marked dont_touch. Pins still over their limit are listed in
# REPORTS_DIR/6_0_slew.rpt; the strip's signoff run judges them. The step
# writes RESULTS_DIR/6_1_fill.odb, which the flow's final report extracts
# and reports again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base $::env(ECO_BASE_DIR)
set source $::env(ECO_SOURCE)
set spef $::env(ECO_SPEF)
set corners $::env(CORNERS)
set hold_corner [lindex $corners end]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_floor [expr {[info exists ::env(ECO_SWAP_HOLD_FLOOR)] && $::env(ECO_SWAP_HOLD_FLOOR) ne "" ? $::env(ECO_SWAP_HOLD_FLOOR) : 5}]
set report [open $::env(REPORTS_DIR)/6_0_slew.rpt w]
set stage_start [clock seconds]

source [file join [file dirname [info script]] .. common eco_figures.tcl]

log_cmd read_db $base/$source.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
set block [ord::get_db_block]
foreach corner $corners {
    log_cmd read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(TSE_SDC)
set_propagated_clock [all_clocks]
puts $report "Slew swap on $base/$source.odb, parasitics from $spef at $corners"
puts $report "hold floor $hold_floor ps at $hold_corner"
set before [corner_figures "BEFORE (extracted)"]

# Pins over their slew limit at any corner, from the timer's own report
proc slew_pins {} {
    global corners
    set pins [list]
    foreach corner $corners {
        sta::redirect_string_begin
        report_check_types -max_slew -violators -scenes $corner
        set checks [sta::redirect_string_end]
        foreach line [split $checks "\n"] {
            if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && [lsearch -exact $pins $pin] < 0} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc swappable {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_(L|R)$} $name]} { return 0 }
    if {[$inst isDoNotTouch]} { return 0 }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|DLH|ASYNC|TIE|DECAP|TAP|FILL)} $name]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

# Worst hold slack at the fast corner through an instance's output pins
proc hold_through {inst} {
    global hold_corner
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        foreach path [find_timing_paths -through $pin -path_delay min -scenes $hold_corner] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

set over [slew_pins]
puts $report "\n[llength $over] pins over their slew limit: $over"
set swapped [list]
foreach pin_name $over {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach p [get_pins -of_objects $net -filter "direction==output"] { set driver [get_cells -of_objects $p] }
    if {$driver eq ""} {
        puts $report "  $pin_name: driven by a port, not swapped"
        continue
    }
    set inst [$block findInst [get_full_name $driver]]
    set old [[$inst getMaster] getName]
    if {![swappable $inst]} {
        puts $report "  $pin_name: driver [$inst getName] ($old) not swappable"
        continue
    }
    regsub {_(L|R)$} $old _SL new
    if {[[ord::get_db] findMaster $new] eq "NULL"} {
        puts $report "  $pin_name: driver [$inst getName] ($old) has no SLVT flavour"
        continue
    }
    set hold_before [hold_through $inst]
    replace_cell $driver $new
    set hold_after [hold_through $inst]
    if {$hold_after ne "" && $hold_after < $hold_floor && ($hold_before eq "" || $hold_after < $hold_before)} {
        replace_cell $driver $old
        puts $report [format "  %s: driver %s %s -> %s taken back (hold %.1f ps at %s)" \
            $pin_name [$inst getName] $old $new $hold_after $hold_corner]
        continue
    }
    lappend swapped [$inst getName]
    puts $report [format "  %s: driver %s %s -> %s (hold through it %s ps at %s)" $pin_name [$inst getName] $old $new \
        [expr {$hold_after eq "" ? "unconstrained" : [format %.1f $hold_after]}] $hold_corner]
}
set left [slew_pins]
puts $report "\n[llength $left] pins over their slew limit after the swap: $left"
set after [corner_figures "AFTER (extracted parasitics of the unchanged wires)"]

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb

set minutes [expr {([clock seconds] - $stage_start) / 60.0}]
puts $report "\nSUMMARY\n"
puts $report "no routing: [llength $swapped] drivers to SLVT, no wire changed; [llength $left] slew pins left"
puts $report [format "run time: %.0f minutes" $minutes]
puts $report [format "hold counted below %s ps, slack in ps\n" $hold_margin]
puts $report [format "%-24s %12s %12s" "" "before" "after"]
foreach corner $corners {
    foreach key {setup_wns setup_tns setup_failing hold_wns hold_failing hold_below_margin slew_pins cap_pins} {
        puts $report [format "%-24s %12s %12s" "$corner $key" [dict get $before $corner $key] [dict get $after $corner $key]]
    }
}
close $report
