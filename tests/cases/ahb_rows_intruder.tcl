# Bad placement for check_floorplan: one of the spine's own registers moved
# into the AHB rows at the channel's north end
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set rows [lmap row [$block getRows] { if {![string match AHB_ROW_* [$row getName]]} continue; set row }]
if {![llength $rows]} {
    puts "No AHB rows in $::env(GOOD_DB)"
    exit 1
}

set row [lindex $rows end]
set cell NULL
foreach inst [$block getInsts] {
    if {[string match "u_spine.u_regs.*" [$inst getName]] && [[$inst getMaster] isSequential]} { set cell $inst; break }
}
if {$cell eq "NULL"} {
    puts "No register of u_spine.u_regs found"
    exit 1
}

lassign [$row getOrigin] x y
$cell setLocation $x $y
puts "[$cell getName] moved into [$row getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
write_db $::env(BAD_DB)
