Strip route 1: the clock trunk, and a global route that does not converge
=========================================================================

The strip of commit a7cb07b (placement hooks of strip placement 3 with the review's S7 and S8) was placed on the
routed tile's views, given its clock tree, and globally routed. It was not detailed routed: global routing did not
converge in the band, so there is no routed strip database, GDS or whole sign-off run yet.

Placement. WNS -122.2 ps and TNS -737.8 ps at SS with ideal clocks (ORFS), against 0.0 ps in strip placement 3f. The
difference is the tile model: 3f used the tile's placed abstract, this run the routed tile's views, whose outputs come
about 270 ps after the clock pin, so with ideal clocks the paths from the tiles into the band's last stage look that
much longer until the tree is built.

Clock tree, first try. The stock tree builder put the eight tile clock pins on one macro tree and the band's 9,890
registers on another, and balanced them with nine delay buffers. A probe of that tree at SS::

    u_tile_0/clk_core  647.6 ps     u_tile_5/clk_core  403.3 ps
    u_spine.u_band.g_tile[5].g_stage[3].u_stage.rec_q[22]$_DFF_P_/CLK  965.0 ps
    slack (hold, tile 5 to its last band stage)                        -187.5 ps

Each level of its H-tree along the thin band was a chain of up to seven BUFx24, and the repair of long clock wires
added buffers on some branches only. Hold repair then ran out of buffers (RSZ-0060 after 7,350, worst hold -235 ps),
and the stage failed.

Clock tree, our trunk (flow/strip/clock_trunk.tcl). A tree of BUFx24 that is the same on every branch carries
clk_core from the middle of the south edge to a tap under each tile's clock pin. Each tap drives its tile's pin and,
through seven BUFx2 (the tile's insertion of 277 ps at SS, from its slow model, less the tap and subtree), the band
registers nearest it, and the tree builder adds only those register subtrees and clk_ahb. In a probe on the same
placement every tile pin was clocked within 6 ps of the others (396 to 402 ps at SS), and tile-to-band hold was met
by 0.5 to 44 ps. After the stage's repair, with the SDC read again and estimated parasitics, the worst paths at SS
are::

    log_valid (output)                                                      -380.08 (VIOLATED)
    u_spine.u_crossing.request_address_held[6]$_DFFE_PP_/D (clk_ahb)        -269.68 (VIOLATED)
    u_spine.u_log_merger.g_tile[4].u_queue.read_select[3]$_SDFFE_PN0P_/D    -255.76 (VIOLATED)
    u_spine.u_log_merger.u_word_buffer.skid_data[57]$_DFF_P_/D              -166.5  (VIOLATED)

WNS -380 ps and TNS -94,727 ps. The trunk reaches the band registers 680 to 770 ps after the root. A path from one
tap's registers to the next tap's has almost all of that clock path outside the common part, so the 5% derate costs
it about 75 ps (merger paths from tap 4 into tap 3), and the merger's queues are again spread over 500 um. The log
port's budget is not yet held to the registers' mean arrival in this reading.

Global route. With the flow's 0.25 adjustment on M2 to M7, FastRoute did not clear its overflow: after 40 minutes it
was still cycling through its extra iterations, dropping non-default rules from clock nets, and was stopped. A
global route of the same database with three congestion iterations left::

    Layer   Resource   Demand   Usage   Overflow
    M2      1018848    525308   51.56%  166614
    M3      1229804    358805   29.18%  111700
    M4       976944    533024   54.56%   91704
    M6       604457    288605   47.75%   27612
    Total   5300615   1859866   35.09%  441849

Counting the signal nets whose pins span each x of the band gives 1,060 nets across x = 610 um and about 900 over the
middle 500 um, against about 385 M2, 337 M4 and 217 M6 tracks in the 16.2 um band (about 700 after the adjustment),
and the band's own cells use M2 as well. The band is too thin for the traffic between the centre and the tiles even
with the fields tree.

Decided. The strip needs more horizontal tracks at its centre: a taller band (with the tile reshaped so that the
outline stays about 8 to 1), and fewer band wires where that is cheap, such as an OR tree for the tiles' read data,
which only the addressed tile drives. Also the centre's registers should sit on one tap, so that merger paths share
their clock path. Those are the first steps of the next pass.

Also run on this database: signoff --early (lock, placement, exceptions, constrained, sdc pass), the scan shift check
and the four-state check on its synthesized netlist. Not run: detailed routing, the final database and GDS, the
strip's whole signoff run, flat timing across the levels and the IR part of the targets check.
