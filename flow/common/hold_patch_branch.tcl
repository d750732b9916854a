# HOLD PATCH ON THE SHORT BRANCH (flow/strip/log_ready_patch.tcl sources it).
# hold_patch puts each buffer in front of the endpoint, which delays every
# path into it. Where the short path that sets hold and the long path that
# sets setup part before the endpoint, a buffer on the short path's own
# branch costs setup nothing. In the log port buffer, for example, hold is
# set through one input of an OA21 and setup through the other, and buffers
# at D run out of setup while the OA21's own input has setup to spare. This
# takes, for each endpoint of the
# paths from the pins in from, the worst hold path, and puts a buffer in
# front of the input pin on it with the most setup slack, as long as that
# slack less the buffer's expected drop (first_drop for a pin's first
# buffer, then the drop measured there) stays at setup_floor. It repeats
# until the endpoint's hold from those pins reaches the margin, no pin on
# the path has room, or max_buffers went in for it. With max_fanout above 0,
# no buffer goes in front of a pin whose net has more loads than that: a
# buffer there routes the whole net again, and in the first log_ready round
# the net of place13076 (74 loads), rerouted so, took 20 to 28 ps of hold at
# FF from endpoints the patch had left at 24 ps or more (main_valid from
# +25.7 to -4.7 ps, main_data[50] from an estimated 29.6 to 9.5 ps; lr).
# With to given, only the endpoints on those pins or cells are patched;
# with at_endpoint 1, every buffer goes in front of the endpoint itself.
# Slacks are in ps; the caller legalizes afterwards.
proc pin_setup_slack {pin} {
    set rise [get_property $pin slack_max_rise]
    set fall [get_property $pin slack_max_fall]
    if {$fall < $rise} { return $fall }
    return $rise
}

proc pin_net_loads {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return 0 }
    return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

proc hold_patch_branch {margin setup_floor cell max_buffers prefix from first_drop {limit 4000} {max_fanout 0} {to {}} {at_endpoint 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {[[ord::get_db] findMaster $cell] eq "NULL"} { utl::error FLW 977 "Hold patch: no cell $cell" }
    set endpoints {}
    set to_args [expr {[llength $to] ? [list -to $to] : {}}]
    foreach path_end [find_timing_paths -path_delay min -from $from {*}$to_args -group_path_count $limit -endpoint_path_count 1 \
                          -slack_max $margin] {
        lappend endpoints [get_full_name [get_property $path_end endpoint]]
    }
    set inserted 0
    set patched 0
    set off_endpoint 0
    set left {}
    set drops [dict create]
    set refused [dict create]
    foreach pin_name $endpoints {
        set count 0
        set slack {}
        while {1} {
            set path_end [lindex [find_timing_paths -path_delay min -from $from -to [get_pins $pin_name] -group_path_count 1] 0]
            set slack [get_property $path_end slack]
            if {$slack >= $margin || $count >= $max_buffers} break
            set best {}
            set best_setup {}
            foreach pin [[$path_end path] pins] {
                if {[get_property $pin direction] ne "input"} continue
                if {[llength [get_cells -quiet -of_objects $pin]] == 0} continue
                set name [get_full_name $pin]
                # A port on the path (its startpoint) takes no buffer here,
                # since insert_buffer stops on it (STA-0363).
                if {[llength [get_pins -quiet $name]] == 0} continue
                if {$at_endpoint && $name ne $pin_name} continue
                if {[dict exists $refused $name]} continue
                if {$max_fanout > 0 && [pin_net_loads $pin] > $max_fanout} continue
                set setup [pin_setup_slack $pin]
                set drop [expr {[dict exists $drops $name] ? [dict get $drops $name] : $first_drop}]
                if {$setup - $drop < $setup_floor} continue
                if {$best eq "" || $setup > $best_setup} {
                    set best $name
                    set best_setup $setup
                }
            }
            if {$best eq ""} break
            set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $best]]]
            lassign [$inst getLocation] x y
            incr inserted
            if {[catch {insert_buffer -buffer_cell $cell -load_pins [list $best] \
                            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                            -buffer_name ${prefix}_$inserted -net_name ${prefix}_${inserted}_net} message]} {
                puts "Hold patch: no buffer in front of $best ($message)"
                dict set refused $best 1
                incr inserted -1
                continue
            }
            incr count
            if {$best ne $pin_name} { incr off_endpoint }
            dict set drops $best [expr {max($best_setup - [pin_setup_slack [get_pins $best]], 0.0)}]
        }
        if {$count} { incr patched }
        if {$slack < $margin} { lappend left [format "%s %.1f" $pin_name $slack] }
    }
    puts "Hold patch: [llength $endpoints] endpoints under $margin, $patched patched with $inserted $cell\
          ($off_endpoint in front of a pin before the endpoint), [llength $left] left under the margin"
    foreach line [lrange $left 0 19] { puts "Hold patch: left $line" }
    return [llength $left]
}

# SLVT IN A FANOUT CONE, FOR ITS HOLD WINDOW
# A path that must meet setup at SS and hold at FF through the same cells
# has room for hold buffers only as far as its SS delay grows more slowly
# than its FF delay. An RVT gate at a slow slew takes 2.5 to 3.3 times its
# FF delay at SS, an SLVT BUFx2 about 1.7 times by the kit's tables. This moves the plain gates in the combinational fanout of the
# port, up to the registers, to SLVT, so that the hold buffers that
# follow (hold_patch_branch, with an SLVT buffer) cost less setup. It
# selects by structure, since it runs before the parasitics: a cell
# replaced after them stops the estimator (EST-0104, inconsistent
# parasitics state). Flops, latches, clock gates, clock-network cells and
# dont_touch cells keep their flavour. Returns the number of gates swapped.
proc slvt_in_fanout {port {limit 5000}} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { utl::error FLW 979 "SLVT in fanout: no port $port" }
    # The cone through the gates, up to the registers and macros
    set seen [dict create]
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|DLH|ASYNC)} [$master getName]]} continue
            dict set seen $name $inst
            if {[dict size $seen] > $limit} { utl::error FLW 980 "SLVT in fanout: more than $limit gates behind $port" }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
            }
        }
    }
    set swapped 0
    dict for {name inst} $seen {
        set master [[$inst getMaster] getName]
        if {![regsub {_(L|R)$} $master _SL new]} continue
        if {[$inst isDoNotTouch]} continue
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL|DLH|ASYNC|TIE|DECAP|TAP|FILL)} $master]} continue
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
        }
        if {$on_clock} continue
        set lib_cell [lindex [get_lib_cells -quiet */$new] 0]
        if {$lib_cell eq ""} continue
        replace_cell $name $new
        incr swapped
    }
    puts "SLVT in fanout: [dict size $seen] gates behind $port, $swapped to SLVT"
    return $swapped
}
