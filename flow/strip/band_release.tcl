# The band stages and the shared fields' registers were held at their places
# through global placement. They are released here, so that buffering, sizing and
# legalization can move them like any other cell.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $::env(BAND_STAGE_PATTERN) $name] && ![regexp $::env(BAND_FIELDS_PATTERN) $name]} continue
    $inst setPlacementStatus PLACED
    incr released
}
puts "Band stages: $released flops released"

# The AHB rows open, and the port's buffers move there (ahb_rows.tcl)
source [file join [file dirname [info script]] ahb_rows.tcl]
ahb_rows_unblock
ahb_rows_place_buffers
