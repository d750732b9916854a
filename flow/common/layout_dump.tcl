# Rectangles of a placed database for layout_image.py: die, core, macros,
# flops, other cells and pins, one a line in um.
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(IMAGE_DUMP) w]

proc box_line {kind box} {
    format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
        [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]
}

puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
        set kind flop
    } elseif {[regexp {^(TAP|FILLER|DECAP)} $name]} {
        continue
    } else {
        set kind cell
    }
    puts $out [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] { puts $out [box_line pin [$bpin getBBox]] }
}
close $out
