foreach path $::env(FLAT_LIBERTY) { read_liberty $path }
read_db $::env(FLAT_DB)
set block [ord::get_db_block]

# NETLIST
# Fill, decap and taps have no Liberty view and no signal pin.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(FLAT_OUT).v

# PARASITICS
# A routed database is extracted with the kit's rules (one set for every
# corner). Before routing, wires are estimated from placement, which serves
# only to develop the flat run.
if {$::env(FLAT_ESTIMATE)} {
    source $::env(FLAT_RC_TCL)
    estimate_parasitics -placement -spef_file $::env(FLAT_OUT).spef
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLAT_RCX_RULES)
    write_spef $::env(FLAT_OUT).spef
}
