# Figures of an ECO round at each corner, shared by the ECO stages
# (eco.tcl, eco_swap.tcl). The caller sets corners, hold_margin and report.

# Slack, slew and load misses at each corner, with the tools' own reports
# kept for the record
proc corner_figures {title} {
    global corners hold_margin report
    set figures [dict create]
    puts $report "\n$title\n"
    foreach corner $corners {
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -violators -scenes $corner
        set checks [sta::redirect_string_end]
        set slew_pins 0
        set cap_pins 0
        set section ""
        foreach line [split $checks "\n"] {
            if {[regexp {^max (slew|capacitance)} $line -> section]} continue
            if {[string match "*VIOLATED*" $line]} {
                if {$section eq "slew"} { incr slew_pins } else { incr cap_pins }
            }
        }
        puts $report "$corner corner\n$checks"

        sta::redirect_string_begin
        report_checks -path_delay max -scenes $corner -slack_max 0 -group_path_count 100000 -format end
        set setup_ends [sta::redirect_string_end]
        sta::redirect_string_begin
        report_checks -path_delay min -scenes $corner -slack_max $hold_margin -group_path_count 100000 -format end
        set hold_ends [sta::redirect_string_end]
        set hold_failing 0
        set hold_below_margin 0
        foreach line [split $hold_ends "\n"] {
            if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
                incr hold_below_margin
                if {$slack < 0} { incr hold_failing }
            }
        }
        dict set figures $corner [dict create \
            setup_wns [format %.1f [sta::worst_slack -max -scene $corner]] \
            setup_tns [format %.1f [sta::total_negative_slack -max -scene $corner]] \
            setup_failing [regexp -all {VIOLATED} $setup_ends] \
            hold_wns [format %.1f [sta::worst_slack -min -scene $corner]] \
            hold_failing $hold_failing \
            hold_below_margin $hold_below_margin \
            slew_pins $slew_pins \
            cap_pins $cap_pins]
    }
    flush $report
    return $figures
}
