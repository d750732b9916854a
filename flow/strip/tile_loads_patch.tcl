# HOLD ON THE TILES' OUTPUTS
# The tile's view reads its clock-to-output arcs at nominal delay, and flat
# timing, with the tile's own 5% early derate, read hold on the band's
# registers that take a tile output 15 ps worse than the strip alone: rec_q[42]
# of tile 0's band stage had 14.2 ps in the strip and -0.8 ps flat (flat-5).
# So the paths from the tiles' outputs are held to
# STRIP_TILE_OUTPUT_HOLD_MARGIN, 15 ps and 5 for routing, by a buffer in
# front of each register's pin (hold_patch.tcl), while setup at SS keeps
# 20 ps. They go first, so that the flow's hold repair finds them done.
# Sourced by flow/common/eco.tcl (ECO_PRE_HOLD_TCL).
source [file join [file dirname [info script]] ../common/hold_patch.tcl]
set tile_loads_margin $::env(STRIP_TILE_OUTPUT_HOLD_MARGIN)
set tile_loads_outputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == output"]
hold_patch $tile_loads_margin 20 BUFx2_ASAP7_75t_R 4 hold_patch_tile 4000 $tile_loads_outputs
