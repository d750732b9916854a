set corner $::env(INSERTION_CORNER)

# DESIGN
# One corner a session, as the views were written
foreach path $::env(INSERTION_LIBERTY) { read_liberty $path }
read_db $::env(INSERTION_DB)
set clock_tree_built 1
source constraints/strip_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(INSERTION_SPEF)

# Both path sides are timed before arrivals are read
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Rising-edge clock arrival at a pin in ps, midway between early and late,
# since the derates are 5% each way
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {\(clock (prop|ideal)\)} [$path tag]]} { lappend times [$path arrival] }
        }
        $paths finish
    }
    if {![llength $times]} { return "" }
    return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc spread {name values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    puts [format "%-5s %-40s %6d  min %7.1f  mean %7.1f  max %7.1f ps" $::corner $name $count \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# TILE CLOCK TREE
# The tile's own insertion comes from its model's clock-tree paths.
set handle [open $::env(INSERTION_TILE_LIB)]
set text [read $handle]
close $handle
foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
    if {$at < 0 || ![regexp -start $at {values\("([0-9.]+)"\)} $text -> value]} {
        error "no ${kind}_clock_tree_path in $::env(INSERTION_TILE_LIB)"
    }
    set tile_tree($kind) $value
}

# ARRIVALS
# The spine's registers by clock and those on the log and AHB ports, the
# tiles' clock pins, and the tiles' registers as the pin's arrival plus the
# model's earliest and latest leaf
proc port_registers {ports} {
    set cells [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]
    set cells [concat $cells [get_fanout -from [get_ports $ports] -endpoints_only -only_cells]]
    return [lsort -unique [lmap cell $cells {get_full_name $cell}]]
}
set port_cells(clk_core) [port_registers {log_valid log_data[*] log_ready}]
set port_cells(clk_ahb) [port_registers {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_hsel ahb_hwrite ahb_hready
    ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]

foreach clock {clk_core clk_ahb} {
    set times {}
    set port_times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "tse_tile"} continue
        set time [arrival $pin]
        if {$time eq ""} continue
        lappend times $time
        if {[get_full_name $cell] in $port_cells($clock)} { lappend port_times $time }
    }
    spread "$clock spine registers" $times
    spread "$clock port registers" $port_times
}

set tile_pins {}
set tile_leaves {}
foreach pin [get_pins u_tile_*/clk_core] {
    set time [arrival $pin]
    lappend tile_pins $time
    lappend tile_leaves [expr {$time + $tile_tree(min)}] [expr {$time + $tile_tree(max)}]
}
spread "clk_core tile pins" $tile_pins
puts [format "%-5s %-40s         min %7.1f                max %7.1f ps" $corner "clk_core tile tree (model)" \
    $tile_tree(min) $tile_tree(max)]
puts [format "%-5s %-40s         min %7.1f                max %7.1f ps" $corner "clk_core tile registers (model bounds)" \
    [tcl::mathfunc::min {*}$tile_leaves] [tcl::mathfunc::max {*}$tile_leaves]]

# Where the tile's views also give its registers' own arrival from its
# clock pin, the tiles' registers are that plus the pin's arrival. Those
# arrivals are late ones, so the 5% late derate comes off them here.
set arrival_file [file rootname $::env(INSERTION_TILE_LIB)].insertion
if {[file readable $arrival_file]} {
    set handle [open $arrival_file]
    set line [read $handle]
    close $handle
    if {[regexp {mean ([0-9.]+) min ([0-9.]+) max ([0-9.]+)} $line -> mean least most]} {
        set pin_mean [expr {[tcl::mathop::+ {*}$tile_pins] / [llength $tile_pins]}]
        puts [format "%-5s %-40s         min %7.1f  mean %7.1f  max %7.1f ps" $corner "clk_core tile registers" \
            [expr {[tcl::mathfunc::min {*}$tile_pins] + $least / 1.05}] [expr {$pin_mean + $mean / 1.05}] \
            [expr {[tcl::mathfunc::max {*}$tile_pins] + $most / 1.05}]]
    }
}
