Tile route 3: the tile rebuilt with the halved memory grid and a 30% slew margin
==================================================================================

The tile of commit 2dbc562 (RTL unchanged since the freeze at 84a6696) was built from synthesis to GDS on twelve
threads (``make -f flow/flow.mk tile-final FLOW_CORES=12``, 2 h 40 min, of which detailed routing took 1 h 16 min),
its views written one corner a session, and given a whole ``signoff run signoff/tile.toml -j 4 --record``
(tile-signoff-3, 62 minutes). Two things changed from tile-route-2: the memory grid's M5 straps over the register
files stand 1.08 um apart instead of 2.16, and repair keeps slew 30% under its limit instead of 20%.

.. image:: tile-route-3.png

Clock tree
----------

Register arrivals from the tile's clock pin, routed and extracted, one corner a session, as the views give them
(``tse_tile_CORNER.insertion``, no driving cell). The memories are tapped a stage early for their hold.

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers, min to max (skew)
     - Mean (insertion)
     - Memories' mean (offset)
   * - SS
     - 266.4 to 308.6 ps (42.2)
     - 289.0 ps
     - 259.2 ps (-29.8)
   * - TT
     - 209.4 to 247.4 ps (38.0)
     - 227.0 ps
     - 203.7 ps (-23.3)
   * - FF
     - 174.8 to 212.1 ps (37.3)
     - 191.7 ps
     - 171.9 ps (-19.8)

The registers' skew at SS went from 48 ps (tile-route-2, 266 to 314 ps) to 42 ps, and at FF from 41 to 37 ps, both
inside the 60 ps budget. The insertion stayed where it was (289.6 ps at SS in tile-route-2): the tree was not
changed, and the 735 ps that the issue names was a flat figure over the strip's trunk and the tile together. The
tree took 6,230 hold buffers (6,123 in tile-route-2, 7,777 in tile-route-1) and global routing's repair 485 more.

Results
-------

.. list-table::
   :header-rows: 1

   * - Class
     - tile-route-2 / tile-signoff-2
     - tile-route-3 / tile-signoff-3
   * - Setup, signoff, func SS
     - +10.0 ps
     - -4.6 ps (1 of 28,711 endpoints)
   * - Hold, signoff, FF
     - +8.2 ps
     - +8.7 ps
   * - Slew over 320 ps
     - 3 pins at FF, 0.1 ps
     - none
   * - Capacitance
     - none
     - none
   * - Static IR drop VDD, VSS (share 1.0%)
     - 0.90%, 1.07%
     - 0.62%, 0.73%
   * - Global route overflow
     - 0
     - 0
   * - DRC after detailed route, signoff DRC
     - 0, pass
     - 0 (30,663 after the first pass, 4,063, 2,872, then 0), pass
   * - Standard cells at the end, area
     - 91,527, 12,961 um2
     - 91,518, 12,964 um2

The verdict line::

    SIGNOFF FAIL tile (not signed off): 25 passed; failed: ir, slack, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

ir and electrical failed only because their pending rows (the old IR drop and the 0.1 ps slew) no longer matched a
miss, and the rows are gone. The halved M5 pitch over the register files took the drop from 1.07% to 0.73%, and the
30% margin cleared the slew.

The setup miss is one path of 18 gates, from the check map's parity register ``u_cap.u_check_map.g_layer[3].parity[29]``
through the all-zero detect and the ripple carry of the frame counter into ``u_if.frames_decoded[31]``::

    u_cap.u_check_map.g_layer[3].parity[29]$_SDFFE_PP0P_/CLK   0.3135  (capture gate's branch)
    u_if.frames_decoded[31]$_SDFFE_PN0P_/CLK                   0.2573  (counter's leaf, a period later at 1.1945)
    data arrival 1.1469, required 1.1423, slack -0.0046 ns

The launch register hangs on the capture gate's branch, 56 ps after the counter's leaf. Tile-route-2, built from the
same RTL on eight threads, met setup everywhere by 10 ps, so this build's placement and tree, not a design change,
brought the path out.

Three fixes were tried on the routed database, each judged on its extracted parasitics before routing again:

- The shared ECO stage's ``repair_timing -setup`` found the one endpoint, only swapped pins, and left it at -5.3 ps
  on its estimates. Its hold repair to the flow's 15 ps margin added 375 buffers that the tile does not need. The
  run was stopped before its detailed route.
- Sizing every x1 gate on the paths within 5 ps to x2 made the path worse, -24.2 ps at SS: the x2 gates of these
  functions load their drivers more than they gain.
- Useful skew: the counter's top bits on the leaf (24 and 26 to 31) take their clock through one more BUFx4. On the
  extracted parasitics this gave the worst setup endpoint +6.7 ps (``u_if.frames_captured[30]``, unchanged), the
  counter's bit 31 +22.1 ps, and left hold into the counter over 44 ps. Every path from these bits had over 400 ps
  of setup slack. This is the tile's ECO stage (flow/tile/eco_skew.tcl, ``make -f flow/flow.mk tile-eco``): an odb
  edit ahead of the parasitics, with no repair in the same round, since the estimator refuses a repair after an
  odb edit (EST-0005, EST-0104) and the first attempt at ``insert_buffer`` there crashed in the detailed placer's
  legality check (signal 8 in ``dpl::Opendp::pointOffMacro``).

The ECO round (tile-eco-1, ``make -f flow/flow.mk tile-eco FLOW_CORES=6``, 94 minutes beside the strip's ECO and a
CI run) moved the seven clock pins, legalized one cell and rerouted two clock nets. Its report, extracted after the
reroute:

.. list-table::
   :header-rows: 1

   * - Figure
     - routed (tile-route-3)
     - ECO routed (tile-eco-1)
   * - Setup WNS, SS
     - -4.6 ps (after the edit, before routing: +6.4)
     - +7.1 ps
   * - Hold WNS, FF
     - +8.7 ps (signoff), +0.9 ps after the edit
     - -0.9 ps, one endpoint
   * - Slew, capacitance
     - none
     - none
   * - Detailed route violations
     - 0
     - 30 (28 metal spacing, 2 shorts, M1 and M2)

Two things went wrong. The later clock on the counter's top bits took FF hold on one endpoint from 8.7 to 0.9 ps
before routing and to -0.9 ps after it: the probe read hold as the worst of both corners, but one path into the counter
is short at FF only. And the detailed route, which takes pin access and its first pass over the whole tile again,
stopped once with DRT-1231 on a scan-enable pin that the ECO never touched (the stage's retry rerouted that net) and
ended with 30 spacing faults between clock nets of the noise lanes and the decoder array and the M1 and M2 rails,
nets that the ECO did not change either. A repair round on this result would need another full detailed route of
about 90 minutes, which the session did not have, so the tile's final database stays the flow's (tile-route-3), with
its one setup path in signoff/pending, and the ECO stage stays out of ``make signoff`` until its routed result is
clean. The next attempt should move only the counter's bit 31 and 30 pins, check hold at FF alone before routing, and
keep the reroute to the changed nets.

Threshold-voltage swap (tile-vt-1)
----------------------------------

A fourth attempt, on the flow's routed database: the kit's LVT, RVT and SLVT flavours of a cell share outline and pin
shapes, so a swap changes no wire and needs no routing. The round (flow/common/eco_swap.tcl, ``make -f flow/flow.mk
tile-swap``, variant vt) reads the routed tile and its extracted parasitics, moves every gate and flop on the slow
corner's setup paths within 10 ps to SLVT, four rounds, checks hold at FF and takes back any swap on a hold path under
5 ps, then writes the database for the flow's final report and GDS step. The path's gates were already SLVT but for
one buffer, so the gain came from the flops: SDFHx1 in SLVT has a shorter clock-to-output at the launch register and a
shorter setup time at the counter.

The first two tries swapped gates only: the flops were left out, since the timer's instance names drop the escapes of
the bus brackets (g_layer[3] for g_layer\[3\]) and the database did not find them. Taken from the database through
the timer's own instance, they were found.

.. list-table::
   :header-rows: 1

   * - Figure
     - routed (tile-route-3)
     - swapped (tile-vt-1)
   * - Setup WNS, SS
     - -4.6 ps (1 endpoint)
     - +4.3 ps on the routed parasitics; +4.26 ps in the flow's final report, extracted again
   * - Hold WNS, FF
     - +8.7 ps
     - +8.7 ps, no swap taken back
   * - Cells changed
     - 
     - 25 (15 scan flops, 10 gates), no wire
   * - SLVT share
     - 5.40% (4,659 of 86,354 cells)
     - 5.42% (4,684)
   * - Run time
     - 
     - 2 minutes, then the final report and GDS

The swap is the tile's final database (TILE_FINAL_VARIANT = vt); the useful-skew round stays out of ``make signoff``.

Whole sign-off on the swap round (tile-signoff-4)
-------------------------------------------------

``signoff run signoff/tile.toml -j 8 --record`` on the swap round's database and GDS, with the tile's setup row taken
out of signoff/pending (a first start with the row still in was stopped once its slack check had passed, since a row
that matches no miss fails the run). 41 minutes. Its verdict line::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Class
     - tile-signoff-3 (tile-route-3)
     - tile-signoff-4 (tile-vt-1)
   * - Setup WNS, func SS
     - -4.6 ps, 1 endpoint
     - +4.3 ps
   * - Hold WNS, FF / SS
     - +8.7 / +24.6 ps
     - +8.7 / +24.6 ps
   * - clk_core skew, insertion, slew (SS)
     - 
     - 38.5 ps, 292.7 ps, 27.6 ps
   * - Static IR drop, worst rail
     - 0.73%
     - 0.73% (5.1 mV)
   * - DRC, LVS
     - pass
     - 0 violations, pass
   * - Power, workload run
     - 
     - 128.3 mW

The figures are in runs/signoff.csv (tile rows, written by --record). The tile's views were written again from this
database, one corner a session, with the widened abstract (flow/common/abstract.tcl); the strip's sign-off reads them.

Rebuild on a new machine (tile-route-3r, tile-signoff-5)
---------------------------------------------------------

The machine was replaced before the session of 2026-12-23 from 20:33 UTC, and the tile's work area went with it. The
tile was built again from the same sources (``make -f flow/flow.mk tile-final FLOW_CORES=12``, 92 minutes, then
``tile-swap`` in 9 minutes and ``tile-views``). Every figure read came out as before: global route setup -8.82 ps
(TNS -12.87), final -4.57 ps, the swap round's summary (25 gates, setup +4.3 ps, hold +8.7 ps at FF), and the views'
insertion (302.1 / 200.1 ps at SS / FF at global route, 289.0 / 191.7 ps final). The whole run
``signoff run signoff/tile.toml -j 6 --record`` (37 minutes) gave the same verdict and the same 13 figures, so
runs/signoff.csv did not change::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
