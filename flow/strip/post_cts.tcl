source [file join [file dirname [info script]] clock_balance.tcl]
set ::clock_tree_built 1
read_sdc $::env(TSE_SDC)
balance_clocks placement clock_balance.rpt
detailed_placement
source [file join [file dirname [info script]] ../common/post_cts.tcl]
