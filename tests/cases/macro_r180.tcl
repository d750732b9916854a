# Bad floorplan for check_floorplan: the placed tile with its first macro
# turned to R180, which puts the macro's pins on its east edge upside down.
read_db $::env(GOOD_DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        puts "[$inst getName] turned to R180"
        break
    }
}
write_db $::env(BAD_DB)
