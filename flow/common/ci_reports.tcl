# Reports that CI holds the placed design to: the SDC of one mode read
# fresh with check_setup, the placement and macro legality, and the supply
# connections. Each report is the tool's own output, and ci_verdict.tcl
# judges them. The last report written marks the set complete.
set mode $::env(CI_MODE)
set out $::env(CI_REPORTS)
file mkdir $out

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CI_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# Everything read_sdc says goes to the report, so a pattern that matches
# nothing shows as the reader's own warning.
file delete -force $out/complete_$mode
tee -file $out/sdc_$mode.log -quiet [list read_sdc $::env(CI_SDC)]

# In shift mode scan_en holds every clock gate open, and OpenSTA passes no
# edge through an ICG held by a constant, so the registers behind the gates
# would read as unclocked. As sign-off does, they are timed here through a
# generated clock at each gate's output.
if {$mode eq "shift"} {
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set output [get_pins -of_objects $gate -filter "direction == output"]
        create_generated_clock -name "gate_[get_full_name $gate]" -source [get_ports clk_core] -divide_by 1 $output
    }
}

estimate_parasitics -placement
check_setup -verbose > $out/check_setup_$mode.rpt

if {$mode ne "func"} {
    close [open $out/complete_$mode w]
    exit
}

# PLACEMENT AND MACROS
# tee runs one command as given, so each check is a procedure
proc placement_check {report} {
    if {[catch {check_placement -verbose -report_file_name $report} message]} {
        puts "check_placement failed: $message"
    }
}
tee -file $out/placement.log -quiet [list placement_check $out/placement.rpt]

# SUPPLIES
proc grid_check {} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { puts "check_power_grid failed on $net: $message" }
    }
}
tee -file $out/power_grid.log -quiet grid_check

set open_pins [open $out/supply_pins.rpt w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts $open_pins "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
            incr count
        }
    }
}
puts $open_pins "unconnected_supply_pins $count"
close $open_pins

# MACROS
# Placement status, core containment, overlaps and orientation of every
# macro, from the database.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_report [open $out/macros.rpt w]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    puts $macro_report "macro [$inst getName] [[$inst getMaster] getName] status $status orient [$inst getOrient] inside_core $inside"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts $macro_report "overlap [[lindex $macros $i] getName] [[lindex $macros $j] getName]"
        }
    }
}
puts $macro_report "macros [llength $macros]"
close $macro_report

close [open $out/complete_$mode w]
