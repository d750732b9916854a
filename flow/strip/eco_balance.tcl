# CLOCK BALANCE ON THE ROUTED STRIP
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
# Far registers of a tree net get a copy of its driver (clock_leaves.tcl)
# before the chains are set on the routed strip
split_far_clock_leaves $::env(STRIP_CLOCK_LEAF_REACH) clock_leaf_eco
balance_clocks routed clock_balance_eco.rpt

