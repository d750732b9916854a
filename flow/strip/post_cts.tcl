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
# RSZ-0064: in strip-route-5 176 endpoints were left at up to -55 ps at FF,
# most of them the band's first stages into the centre's registers, whose
# clocks share only the trunk's root. A hold-only call with more passes
# takes 602 endpoints under the margin down to 138, and stops again at
# -33.7 ps.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -max_passes 20 -verbose

# Buffers then go in front of each endpoint left (hold_patch.tcl), as long
# as its setup slack at SS stays over 50 ps: in strip-route-5, 188 BUFx2 on
# 135 endpoints, and +14.4 ps at FF on placement estimates.
source [file join [file dirname [info script]] ../common/hold_patch.tcl]
estimate_parasitics -placement
hold_patch $::env(HOLD_SLACK_MARGIN) 50 BUFx2_ASAP7_75t_R 10 hold_patch_cts
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
