# HOLD PATCH
# repair_timing -hold stops with RSZ-0064 on some endpoints however many
# passes it is given, on the log merger's queue flops' scan inputs among
# others. This puts buffers
# one at a time in front of each endpoint still under the margin, with
# insert_buffer -load_pins, until its hold slack at the fast corner reaches
# the margin, its setup slack at the slow corner would fall under
# setup_floor, or max_buffers stand in front of it. Slacks are in the
# libraries' unit (ps). New cells and nets are named from prefix. With
# from, only the endpoints of paths from those pins are taken. The caller
# legalizes afterwards.
proc hold_patch {margin setup_floor cell max_buffers prefix {limit 2000} {from {}}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { utl::error FLW 980 "Hold patch: no cell $cell" }
    set from_args {}
    if {[llength $from]} { set from_args [list -from $from] }
    # Path objects do not outlive a netlist change: take the names first
    set endpoints {}
    foreach path [find_timing_paths -path_delay min {*}$from_args -group_path_count $limit -endpoint_path_count 1 -slack_max $margin] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    set inserted 0
    set patched 0
    set left {}
    foreach pin_name $endpoints {
        set pin [get_pins $pin_name]
        set slack [get_property $pin slack_min]
        set count 0
        while {$slack < $margin && $count < $max_buffers} {
            set setup [get_property $pin slack_max_rise]
            set setup_fall [get_property $pin slack_max_fall]
            if {$setup_fall < $setup} { set setup $setup_fall }
            if {$setup < $setup_floor} break
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            lassign [$inst getLocation] x y
            incr inserted
            insert_buffer -buffer_cell $cell -load_pins [list $pin_name] -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
                -buffer_name ${prefix}_$inserted -net_name ${prefix}_${inserted}_net
            incr count
            set slack [get_property $pin slack_min]
        }
        if {$count} { incr patched }
        if {$slack < $margin} { lappend left [format "%s %.1f" $pin_name $slack] }
    }
    puts "Hold patch: [llength $endpoints] endpoints under $margin, $patched patched with $inserted $cell, [llength $left] left under the margin"
    foreach line [lrange $left 0 19] { puts "Hold patch: left $line" }
    return [llength $left]
}
