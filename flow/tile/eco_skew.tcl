# USEFUL SKEW ON THE FRAME COUNTER
# The frame counter's top bits end a ripple carry that starts at the check
# map's parity registers, which hang on the capture gate's branch about 17 ps
# after the counter's leaf. Their clock is taken through one more buffer.
# Every path from these bits has over 400 ps of setup slack and every path
# into them over 40 ps of hold slack (routed tile, SS and FF). Bit 25 sits
# on another leaf and meets setup by 6 ps as it is.
set block [ord::get_db_block]
set skew_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set skew_loads {}
foreach bit {24 26 27 28 29 30 31} {
    set name "u_if.frames_decoded\\\[$bit\\\]\$_SDFFE_PN0P_"
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 971 "No instance $name" }
    lappend skew_loads [$inst findITerm CLK]
}
set leaf [[lindex $skew_loads 0] getNet]
set leaf_driver [[$leaf getFirstOutput] getInst]

set skew_buffer [odb::dbInst_create $block $skew_master frame_counter_skew]
set skew_net [odb::dbNet_create $block frame_counter_skew_net]
$skew_net setSigType CLOCK
[$skew_buffer findITerm A] connect $leaf
[$skew_buffer findITerm Y] connect $skew_net
foreach load $skew_loads {
    $load disconnect
    $load connect $skew_net
}
$skew_buffer setLocation {*}[$leaf_driver getLocation]
$skew_buffer setPlacementStatus PLACED
puts "eco_skew: [llength $skew_loads] counter clock pins moved from [$leaf getName] behind frame_counter_skew"
