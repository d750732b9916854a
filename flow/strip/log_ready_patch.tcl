# HOLD ON THE LOG_READY INPUT, FOR FLAT TIMING
# Flat timing over both levels takes the port budgets' reference register
# from the mean clock arrival over the tiles' registers as well, and read the
# paths from log_ready into the log port buffer 17.2 ps worse at FF than the
# strip's own timing (main_data[50]: +7.8 ps at the strip, -9.4 ps flat, on
# strip-route-6). Those 49 endpoints keep 45.9 ps of setup or more at SS at
# the strip, so each gets buffers in front of its pin (hold_patch.tcl) until
# its hold at FF reaches STRIP_LOG_READY_HOLD_MARGIN, while setup at SS keeps
# 10 ps: with 20, main_data[50] stopped at 16.8 ps, which flat timing would
# read 0.4 ps short. At SS the flat reference sits earlier too (the tiles'
# registers' mean is 12 ps ahead of the spine's), so flat setup on these
# paths reads no worse than the strip's. Sourced by flow/common/eco.tcl (ECO_PRE_HOLD_TCL) in the log round
# (strip-eco-log).
source [file join [file dirname [info script]] ../common/hold_patch.tcl]
hold_patch $::env(STRIP_LOG_READY_HOLD_MARGIN) 10 BUFx2_ASAP7_75t_R 6 hold_patch_log 4000 [get_ports log_ready]
