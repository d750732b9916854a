# HOLD ON THE LOG_READY INPUT, FOR FLAT TIMING
# Flat timing over both levels takes the port budgets' reference register
# from the mean clock arrival over the tiles' registers as well, and read the
# paths from log_ready into the log port buffer 17.2 ps worse at FF than the
# strip's own timing (main_data[50]: +7.8 ps at the strip, -9.4 ps flat, on
# strip-route-6). Those 49 endpoints keep 45.9 ps of setup or more at SS at
# the strip, so each gets buffers on its hold path (hold_patch_branch.tcl) until
# its hold at FF reaches STRIP_LOG_READY_HOLD_MARGIN, while setup at SS keeps
# STRIP_LOG_READY_SETUP_FLOOR: with a floor of 20, main_data[50] stopped at
# 16.8 ps, which flat timing would read 0.4 ps short. At SS the flat
# reference sits earlier too (the tiles' registers' mean is 12 ps ahead of
# the spine's), so flat setup on these paths reads no worse than the
# strip's. Sourced by flow/common/eco.tcl (ECO_PRE_HOLD_TCL) in the log
# round (strip-eco-log).
source [file join [file dirname [info script]] ../common/hold_patch_branch.tcl]
# Each buffer goes in front of the input pin on the hold path with the most
# setup slack (hold_patch_branch), since the short and the long paths into
# the binding endpoints part at their last gate (main_data[50], [8]). The
# setup check looks ahead by the buffer's own drop (first_drop 18 ps, about
# a BUFx2's delay at SS): in lr1, checked before each buffer at a floor of
# 10, the last buffer took two paths to -9.4 ps, and the swap that mended
# them took the hold back (lrvt1).
# With STRIP_LOG_READY_MAX_FANOUT set (the second pass), no buffer goes on
# a net of more loads than that, so that the high-fanout nets from log_ready
# keep their routing (hold_patch_branch.tcl).
set log_ready_max_fanout [expr {[info exists ::env(STRIP_LOG_READY_MAX_FANOUT)] && $::env(STRIP_LOG_READY_MAX_FANOUT) ne "" \
                                    ? $::env(STRIP_LOG_READY_MAX_FANOUT) : 0}]
set log_ready_prefix [expr {$log_ready_max_fanout > 0 ? "hold_patch_log2" : "hold_patch_log"}]
hold_patch_branch $::env(STRIP_LOG_READY_HOLD_MARGIN) $::env(STRIP_LOG_READY_SETUP_FLOOR) BUFx2_ASAP7_75t_R 6 \
    $log_ready_prefix [get_ports log_ready] 18 4000 $log_ready_max_fanout
