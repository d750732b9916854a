# Bad pin for check_floorplan: one AHB pin of the placed strip moved to the
# south edge (BAD_PIN_MOVE=south) or onto another layer (BAD_PIN_MOVE=M4),
# with its size and x kept
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm $::env(BAD_PIN)]
if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    puts "No placed port $::env(BAD_PIN)"
    exit 1
}

set old_pin [lindex [$bterm getBPins] 0]
set box [$old_pin getBBox]
set layer [[lindex [$old_pin getBoxes] 0] getTechLayer]
set ylo [$box yMin]
set yhi [$box yMax]
if {$::env(BAD_PIN_MOVE) eq "south"} {
    set ylo [$die yMin]
    set yhi [expr {[$die yMin] + [$box dy]}]
} else {
    set layer [[[ord::get_db] getTech] findLayer $::env(BAD_PIN_MOVE)]
}

odb::dbBPin_destroy $old_pin
set new_pin [odb::dbBPin_create $bterm]
odb::dbBox_create $new_pin $layer [$box xMin] $ylo [$box xMax] $yhi
$new_pin setPlacementStatus FIRM
puts "$::env(BAD_PIN) moved to [$layer getName] at y [expr {$ylo / double([$block getDbUnitsPerMicron])}] um"
write_db $::env(BAD_DB)
