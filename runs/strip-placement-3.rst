Strip placement 3: the log merger, the shared fields tree and a clear centre
===========================================================================

Six strip placements were made on the 8 to 1 floorplan with the tile abstract written from the tile's placement at
commit 5ffeb7e (tile RTL unchanged since), four threads each. Figures are ORFS's at detailed placement, SS, ideal
clocks, and rest on the abstract, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS at SS
     - TNS at SS
     - Global placement
   * - a
     - hooks and RTL of 5ffeb7e
     - -154.7 ps
     - -1,218 ps
     - converged
   * - b
     - a, with the merger's queues, the band's centre registers and the merger held at the centre
     - not reached
     - not reached
     - diverged (overflow 0.78 at iteration 2,700), stopped
   * - c
     - merger take per queue (RTL), band blocks packed one a tile and stage
     - -196.0 ps
     - -3,617 ps
     - converged
   * - d
     - c, with the centre groups of b held
     - not reached
     - not reached
     - diverged, stopped
   * - e
     - c, with the job and register-access fields on a register tree (commit 2689b9c)
     - -37.3 ps
     - -138.8 ps
     - converged
   * - f
     - e, with no band stage held within 120 um of the centre
     - 0.00 ps (worst +34.9 ps)
     - 0.00 ps
     - converged

Run a failed in the log merger. A record queue's filled flag went to the centre, through the OR of all eight queue
heads into fetched and take, and back to the queue, so two band-length wires stood in one cycle::

    u_spine.u_log_merger.g_tile[0].u_queue.filled$_SDFF_PN0_/D   872.75  1027.49  -154.73 (VIOLATED)
    u_spine.u_log_merger.u_word_buffer.main_data[9]$_DFFE_PP_/D   885.08   962.52   -77.44 (VIOLATED)

The take of each queue now uses only its own select bit and head valid, which equals the old take because the select
is one-hot while a record is fetched. The band stage flops were held one block per channel, so blocks of one tile and
stage lay on the same sites. They are now one block per tile and stage, pushed apart along the rows with the least
total movement.

Holding the queues and the merger at the centre (b, d) put half the centre's sites under fixed flops, and global
placement diverged both times, so that was dropped. In run c the queues were drawn out to their tiles' first band
stages, up to 345 um from the word buffer, and the word mux failed by 196 ps::

    u_spine.u_log_merger.u_word_buffer.main_data[16]$_DFFE_PP_/D  885.22  1081.24  -196.02 (VIOLATED)

with about 550 ps of wire between queue 7's read select and the word buffer. The eight per-tile chains of the
157-bit job and register-access fields also filled the band near the centre with four buses side by side. In run e
they go out on a register tree (one register a side, one a pair, one a tile, still three stages to every tile), which
holds 1,570 fewer flops and left 4,742 flops held in 38 blocks instead of 6,312 in 312. Run f keeps every band stage
at least 120 um from the centre, so the merger, the queues and dispatch have the middle of the band. Queue 0 moved
from 470 um to 531 um and queue 7 stayed near 1,000 um, with the word buffer at 805 um::

    u_spine.u_log_merger.u_word_buffer.main_data[31]$_DFFE_PP_/D  879.89   845.03    34.86 (MET)
    u_spine.u_dispatch.job_valid_q[7]$_SDFF_PN0_/D                880.83   831.23    49.60 (MET)

A global route of run e (FastRoute, five congestion iterations, the flow's 0.25 layer adjustment, the clock routed as
a signal net because the run had no tree) left 356,565 overflow, most of it on M2, so routability of the band was not
shown by these runs. Run a's global route was stopped after 15 extra iterations with overflow. The review of the
fields tree (doc/design_review.rst, S7 and S8) then moved the side and pair registers toward their outer tiles and
each tile's register under its pins; that hook is in the strip run that follows, not in run f.

Not run here: the clock tree, routing and flat timing across the levels.
