# HOLD ON THE TILES' OUTPUTS
# The band's registers that take a tile output carry 15 ps more hold
# uncertainty (constraints/strip.sdc), which put about 450 more endpoints
# under the hold margin in the ECO stage's repair round. Each such path runs
# from a tile's output pin to one register, so a buffer in front of its pin
# (hold_patch.tcl) serves it, and these endpoints get theirs first, while
# setup at SS keeps 20 ps. In the repair round, repair_timing -hold stood on
# one of them and went on inserting buffers without end (flow/eco.mk).
# Sourced by flow/common/eco.tcl (ECO_PRE_HOLD_TCL, hold_margin set) and by
# flow/strip/post_cts.tcl (tile_loads_margin set).
source [file join [file dirname [info script]] ../common/hold_patch.tcl]
if {![info exists tile_loads_margin]} { set tile_loads_margin $hold_margin }
if {![info exists tile_loads_prefix]} { set tile_loads_prefix hold_patch_tile }
set tile_loads_outputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == output"]
hold_patch $tile_loads_margin 20 BUFx2_ASAP7_75t_R 4 $tile_loads_prefix 4000 $tile_loads_outputs
