source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
set ::clock_tree_built 1
read_sdc $::env(TSE_SDC)
split_far_clock_leaves $::env(STRIP_CLOCK_LEAF_REACH) clock_leaf_copy
detailed_placement
balance_clocks placement clock_balance.rpt
detailed_placement
source [file join [file dirname [info script]] ../common/post_cts.tcl]

# SECOND HOLD PASS
# The flow's repair (post_cts.tcl above) does one hold pass and stops with
# RSZ-0064 with up to -55 ps left at FF, mostly on the band's first stages
# into the centre's registers, whose clocks share only the trunk's root. A
# hold-only call with more passes takes most of the rest, and stops again.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -max_passes 20 -verbose

# Buffers then go in front of each endpoint left (hold_patch.tcl), as long
# as its setup slack at SS stays over 50 ps.
source [file join [file dirname [info script]] ../common/hold_patch.tcl]
estimate_parasitics -placement
hold_patch $::env(HOLD_SLACK_MARGIN) 50 BUFx2_ASAP7_75t_R 10 hold_patch_cts
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
