# DESIGN
# The tile's final database at one corner, with its functional constraints
foreach path $::env(MEMORY_LIBERTY) { read_liberty $path }
read_db $::env(MEMORY_DB)
set clock_tree_built 1
source constraints/tile_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(MEMORY_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS
# Every macro with its place, orientation and the edge its pins face
set areas {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set name [$master getName]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {![dict exists $areas $name]} { dict set areas $name 0.0 }
    dict set areas $name [expr {[dict get $areas $name] + $width * $height}]
    set facing [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
    puts [format "macro %-40s %-20s x %7.2f to %7.2f  y %7.2f to %7.2f  %-3s pins face %s" [$inst getName] $name \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient] $facing]
}
dict for {name area} $areas {
    puts [format "area %-20s %8.2f um2" $name $area]
}

# WITHDRAWN MACRO
# The size of the 256x64 from its LEF in the installed kit, for the area
# before the release
set handle [open $::env(MEMORY_WITHDRAWN_LEF)]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $handle] -> width height
close $handle
puts [format "withdrawn fakeram_256x64 %.3f x %.3f um, three a tile %.2f um2" $width $height [expr {3 * $width * $height}]]

# TABLE LOOKUP
# The worst setup path from the table's banks through the bank select and
# the tag compare, and from the capture buffer's banks for comparison
foreach {label cells} {table u_table.u_memory.u_bank* capture u_cap.u_capbuf_*.u_bank*} {
    set ends [find_timing_paths -from [get_cells $cells] -path_delay max -group_path_count 1]
    foreach end $ends {
        puts [format "path %-8s setup slack %7.1f ps to %s" $label [get_property $end slack] \
            [get_full_name [get_property $end endpoint]]]
    }
}
report_checks -from [get_cells u_table.u_memory.u_bank*] -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
