# VIEWS
# One corner a session: with several corners loaded, write_timing_model
# gives the fast view the slow clock-to-output and hides hold at the strip.
# The SDC is read without its driving cell, which the model would otherwise
# fold into every arc. Run with CORNERS set to the one corner, and
# ABSTRACT_SOURCE naming the stage (3_place, 4_cts, 6_final).
set view_corner $::env(CORNERS)
set source $::env(ABSTRACT_SOURCE)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$source.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set stage [string index $source 0]
if {$stage >= 4} { set ::clock_tree_built 1 }
set tse_abstract 1
read_sdc $::env(TSE_SDC)

if {$stage >= 6 && [file exists $::env(RESULTS_DIR)/$source.spef]} {
    read_spef $::env(RESULTS_DIR)/$source.spef
} else {
    estimate_parasitics -placement
}
if {$stage >= 4} { set_propagated_clock [all_clocks] }

# The model holds the tile's own insertion delay, not the source latency
set_clock_latency -source 0 [all_clocks]

# CLOCK INSERTION
# The mean of the model's shortest and longest clock tree paths fell 58 ps
# short of the tile's registers at SS, so the level above balances against
# the registers' mean arrival from clk_core, written here for each corner.
# The memories, tapped a stage early for their hold, are counted apart.
if {$stage >= 4} {
    set arrivals {}
    set memory_arrivals {}
    foreach pin [all_registers -edge_triggered -clock clk_core -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend memory_arrivals $arrival
        } else {
            lappend arrivals $arrival
        }
    }
    set handle [open $views/${design}_$view_corner.insertion w]
    foreach {group values} [list "clk_core registers" $arrivals "clk_core memories" $memory_arrivals] {
        if {[llength $values] == 0} continue
        set values [lsort -real $values]
        set sum 0.0
        foreach arrival $values { set sum [expr {$sum + $arrival}] }
        puts $handle [format "%s %d mean %.1f min %.1f max %.1f" $group [llength $values] \
            [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end]]
    }
    close $handle
}
write_timing_model -library_name ${design}_$view_corner -cell_name $design $views/${design}_$view_corner.lib
# ABSTRACT
# write_abstract_lef bloats each occupied layer to the box of its shapes,
# which grows from placement to the final database as fill and edge cells
# come in (to 163.737 um at placement, 163.949 um at the end on the tile).
# A level above that was placed and routed with the early abstract then no
# longer agrees with the final one, and may have routed in the strip
# between. Each obstruction is therefore widened to the block's whole
# outline, which gives the same abstract at every stage.
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
        [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set handle [open $views/$design.lef r]
    set lines [split [read $handle] "\n"]
    close $handle
    set in_obs 0
    set widened 0
    set out {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
        if {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
            set line "$indent$outline"
            incr widened
        }
        lappend out $line
    }
    if {$widened == 0} { utl::error FLW 971 "No obstruction found in $views/$design.lef to widen" }
    set handle [open $views/$design.lef w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
    puts "abstract: $widened obstructions widened to the outline, $outline"
}
