# Bad layout for check_targets: the tile with every RVT cell swapped for its
# SLVT twin, which takes the SLVT share far above 28%.
read_db $::env(GOOD_DB)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_R$} $name _SL twin_name]} continue
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "$swapped cells swapped to SLVT"
write_db $::env(BAD_DB)
