# CLOCK TRUNK
# clk_core enters at the middle of the south edge. A trunk of buffers, the
# same on every branch, runs along the band to a tap under each tile's clock
# pin: three segments to a buffer two tile pitches either side, two to one at
# one and at three pitches, one to each tile. Each tap drives its tile's clock
# pin and, through a delay chain, the band registers between that tile's
# edges. The chain makes up the tile's own insertion delay less the subtree
# that the tree builder adds below it, so that the band's registers and the
# tile's registers see the same edge. The tree builder then builds only the
# register subtrees and clk_ahb (CTS_ARGS names their nets). Left to itself
# it clocked the tiles 250 ps apart and the band 960 ps after the root.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
set delay_master [$db findMaster $::env(BAND_CLOCK_DELAY_CELL)]

proc add_clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    set site [[lindex [$block getRows] 0] getSite]
    set step [$site getWidth]
    $inst setLocation [expr {int(($x - [$master getWidth] / 2.0) / $step) * $step}] $y
    $inst setPlacementStatus PLACED
    return $net
}

# TILE INSERTION DELAY
# The tile registers' mean arrival at SS, from its views, less the subtree
# that the tree builder adds, gives the first length of each band chain
source [file join [file dirname [info script]] clock_balance.tcl]
set insertion [balance_tile_insertion slow]
set stages [expr {max(0, int(round(($insertion - $::env(BAND_CLOCK_SUBTREE_PS)) / $::env(BAND_CLOCK_STAGE_PS))))}]

# SINKS
set core_net [[$block findBTerm clk_core] getNet]
set tiles [dict create]
set registers {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^u_tile_([0-7])$} [$inst getName] -> k]} {
        dict set tiles $k $iterm
    } else {
        lappend registers $iterm
    }
}
if {[dict size $tiles] != 8} { utl::error FLW 961 "clk_core reaches [dict size $tiles] tile clock pins, not 8" }
foreach iterm [concat [dict values $tiles] $registers] { $iterm disconnect }

# TRUNK
source [file join [file dirname [info script]] ahb_rows.tcl]
set rows [lsort -integer -unique [lmap row [band_rows] {[$row getBBox] yMin}]]
set trunk_y [lindex $rows [expr {[llength $rows] / 2}]]
set tap_y [lindex $rows end-1]
set pin_x [dict create]
foreach k {0 1 2 3 4 5 6 7} { dict set pin_x $k [[[dict get $tiles $k] getBBox] xCenter] }
set centre [expr {([dict get $pin_x 0] + [dict get $pin_x 7]) / 2.0}]
set pitch [expr {([dict get $pin_x 7] - [dict get $pin_x 0]) / 7.0}]

set root [add_clock_buffer clock_trunk_root $trunk_master $centre $trunk_y $core_net]
foreach side {-1 1} name {west east} {
    set net $root
    foreach step {1 2} {
        set net [add_clock_buffer clock_trunk_${name}_$step $trunk_master [expr {$centre + $side * $step * 2 * $pitch / 3.0}] $trunk_y $net]
    }
    set half [add_clock_buffer clock_trunk_${name} $trunk_master [expr {$centre + $side * 2 * $pitch}] $trunk_y $net]
    foreach branch {near far} offset {-1 1} {
        set x [expr {$centre + $side * (2 + $offset) * $pitch}]
        set net [add_clock_buffer clock_trunk_${name}_${branch}_1 $trunk_master [expr {$centre + $side * (2 + $offset / 2.0) * $pitch}] $trunk_y $half]
        set quarter [add_clock_buffer clock_trunk_${name}_${branch} $trunk_master $x $trunk_y $net]
        foreach k {0 1 2 3 4 5 6 7} {
            if {abs([dict get $pin_x $k] - $x) < $pitch} { dict set quarters $k $quarter }
        }
    }
}

# TAPS
foreach k {0 1 2 3 4 5 6 7} {
    set tap [add_clock_buffer clock_tap_$k $trunk_master [dict get $pin_x $k] $tap_y [dict get $quarters $k]]
    [dict get $tiles $k] connect $tap
    set net $tap
    for {set i 1} {$i <= $stages} {incr i} {
        set net [add_clock_buffer clock_delay_${k}_$i $delay_master [dict get $pin_x $k] $tap_y $net]
    }
    set band_net [add_clock_buffer band_clock_$k $trunk_master [dict get $pin_x $k] $tap_y $net]
    dict set band_nets $k $band_net
}

# CENTRE
# The centre's logic hangs on one buffer of its own, so that the log
# merger's paths share all of their clock path but the last subtree. It is
# fed from the trunk where tile 3's tap is, not from the root: a delay chain
# from the root has to stand in for the trunk's wires and the tile's tree,
# and at FF it ran 63 to 82 ps ahead of both. From the trunk it needs only
# the few stages by which the tile's tree is deeper than its own subtree,
# and the balance after the tree (clock_balance.tcl) sets them.
set net [add_clock_buffer clock_centre_tap $trunk_master $centre $tap_y [dict get $quarters 3]]
for {set i 1} {$i <= $::env(BAND_CENTRE_STAGES)} {incr i} {
    set net [add_clock_buffer clock_delay_centre_$i $delay_master $centre $tap_y $net]
}
dict set band_nets centre [add_clock_buffer band_clock_centre $trunk_master $centre $tap_y $net]

# REGISTER SINKS
# The band's stages, field registers and record credits go to the tap
# nearest them along the band, every other register to the centre.
set counts [dict create]
foreach iterm $registers {
    set x [[$iterm getBBox] xCenter]
    set nearest 0
    foreach k {1 2 3 4 5 6 7} {
        if {abs($x - [dict get $pin_x $k]) < abs($x - [dict get $pin_x $nearest])} { set nearest $k }
    }
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {![regexp $::env(BAND_STAGE_PATTERN) $name] && ![regexp $::env(BAND_FIELDS_PATTERN) $name]
        && ![string match *.u_record_credit.* $name]} {
        set nearest centre
    }
    $iterm connect [dict get $band_nets $nearest]
    dict incr counts $nearest
}
puts [format "Clock trunk: 8 taps at a pitch of %.1f um, tile insertion %.1f ps, %d delay stages before each band subtree" \
    [expr {$pitch / $dbu}] $insertion $stages]
puts "Clock trunk: band registers by tap [lmap k {0 1 2 3 4 5 6 7} {dict get $counts $k}], centre [dict get $counts centre]"
