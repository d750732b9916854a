set mode $::env(HANDOFF_MODE)
set corners {SS TT FF}

# DESIGN
# All three corners are loaded, so that the port delays name the register
# nearest the mean clock arrival at every corner, as the mode's SDC chooses it.
define_corners {*}$corners
foreach corner $corners {
    foreach path $::env(HANDOFF_LIBERTY_$corner) { read_liberty -corner $corner $path }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners { read_spef -corner $corner $::env(HANDOFF_SPEF) }

# CONSTRAINTS
# The routed block has its tree, so the clocks are propagated in the
# written SDC.
set clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_OUT)
