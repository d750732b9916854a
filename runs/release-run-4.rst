Release run 4: make signoff on the strip's RTL for issues 23 and 28
===================================================================

The strip's RTL changed again for issue 28 (the register crossing sends a request to the core side three clk_ahb
edges after taking it, and drops it when rst_ahb_n fell before the edge after the take), so release run 3's strip,
built on the RTL for issue 23 alone, is not the one to release. This run lays the strip out again from synthesis in a
clone of main (/tmp/r4) with a build folder of its own under /var/cache. The tile's RTL and flow did not change: its
results were copied, with their dates, from release run 3's build folder, and ORFS kept every tile step. Times are
UTC, 2026-12-26.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Time
     - Commit
     - What ran
     - Outcome
   * - 15:01
     - 083072c
     - ``nice make signoff``: both-levels at sources 9ff65dadc8f276b8
     - the tile's steps kept by date. The strip's synthesis gave 134,189 um2 of cells (134,182 in release run 3)
   * - 15:01 to 17:49
     - 083072c
     - both-levels, the strip from synthesis: placement and tree on 3 threads, routing on 8
     - after the tree setup +4.3 ps and hold +14.8 ps on the tile's early views (5,154 hold buffers in the tree
       stage, then 31). Global route with no overflow on any layer; its hold repair took 1,265 s and 495 buffers.
       Detailed route 16:02 to 17:37: 15,254 violations after the first pass, 1,953 after the second, then 0. The
       final report (6_finish.rpt) reads worst setup slack -44.5 ps (TNS -163.2 ps)
   * - 17:49 to 19:05
     - 9b98a40 (checks' files only)
     - strip-eco-balance on 12 threads, with tile-signoff on 4 beside it
     - its route clean after 65 minutes (138, 3, then 0 violations). Setup -44.5 ps at SS (16 endpoints, TNS -201.0
       ps), hold -17.1 ps at FF (58), 127 slew pins at SS and 92 at FF, which the repair round takes
   * - 17:49 to 19:31
     - 9b98a40
     - tile-signoff (4 threads) on the kept tile (tile-vt-1's layout) with the bench of ahb_reset_cut's commit
     - SIGNOFF PASS tile: 29 passed (setup +4.3 ps, hold +8.7 ps, 4.4091 million frames a second)
   * - 19:06
     - 9b98a40
     - strip-eco (repair round) at sources f44100e94a260d04
     - repair_design: 147 slew violations (47 gates resized, 69 buffers in 102 nets); repair_timing -setup: 18
       endpoints, 27 gates to another flavour, 2 buffers removed; the hold patch: 232 endpoints under 20 ps, 248
       BUFx2; repair_timing -hold: 178 endpoints, 1 buffer, RSZ-0064. 688 cells added, 158 resized, 1,666 nets to
       route again

Session of 2026-12-26, evening
------------------------------

The build folder survived. The clone /tmp/r4 was brought to main.

.. list-table::
   :header-rows: 1

   * - Time
     - Commit
     - What ran
     - Outcome
   * - 21:29 to 21:44
     - 65f6f64
     - ``nice make signoff``: both-levels, strip-eco-balance and tile-signoff kept; strip-eco started at sources
       f44100e94a260d04
     - stopped in its repairs, so that the repair round and the log_ready rounds route again with the change to
       eco_reroute.tcl for the net47 shorts (runs/release-run-3.rst)
   * - 22:49
     - 0b17c10
     - ``nice make signoff``: both-levels and strip-eco-balance kept; tile-signoff (4 threads) and strip-eco (12
       threads) started, tile-signoff since a check's hash reads every flow file
     - the repair round's repairs as at 19:06 (147 slew violations; 18 setup endpoints; the hold patch's 232
       endpoints and 248 BUFx2; 688 cells added, 1,666 nets to route again; 85 channel nets in new lanes, 49 on M7)
   * - 23:20 to 01:08
     - 0b17c10
     - strip-eco: detailed route in the round's session
     - 5,474 violations after the first pass, then 2 from about the fifth iteration to the 64th (single-threaded
       iterations of about 2.5 minutes each at the end): the same two M6 shorts between net47 and u_tile_3 at
       x = 771.89 to 771.98 um, y = 64.4 and 144.8 um, as in release run 3's log_ready round test. The round's
       report on its routed result: setup -30.8 ps at SS (1 endpoint), hold -8.9 ps at FF (8), 1 slew pin at SS
   * - 00:18
     - 0b17c10
     - tile-signoff
     - passed (SIGNOFF PASS tile)
   * - 01:08 to 01:45
     - 0b17c10
     - strip-eco: eco_reroute.tcl in a new session
     - net47's wires removed and M7 obstructed over 771.78 to 772.084 um for the route: 22 violations after the first
       pass, 1, 1, then 0; no antenna violation; 40 minutes on 12 threads. Stamped done
   * - 01:45 to 01:58
     - 0b17c10
     - strip-swap (threshold-voltage swap, no wire changed)
     - 36 gates to SLVT. Setup +11.7 ps at SS (from -30.8 ps), hold -8.9 ps at FF (8 endpoints), the one slew pin
       left. Stamped done
   * - 01:58
     - 0b17c10
     - strip-eco-log (first log_ready round) at sources 22a4aa9b582c2eea
     - 331 of 386 gates behind log_ready to SLVT; 87 buffers on nets over 60 um into the tiles set to BUFx6f; the
       hold patch put 457 BUFx2 (SLVT) on 132 of 133 endpoints under 24 ps, leaving main_data[113] at 22.4 ps; no net
       held for RSZ-0074

The repair round's final report (6_finish.rpt of variant eco): worst setup -30.8 ps at SS, from scan_in[30] to
u_tile_3/scan_in[6] through input96 (BUFx2, 187 ps of slew on net95) and the hold patch's BUFx2
hold_patch_eco_11425749 at the tile's origin (263 ps of slew into the tile's pin); one slew pin, _27214_/B at 449 ps
against 320 ps, on net12908, which place12909 (BUFx3 at x = 942 um) drives 240 um west along the band. The log_ready
rounds that follow repair slew at a zero margin and set weak buffers on nets over 60 um into the tiles' inputs to
BUFx6f (flow/strip/log_ready.mk).

The floorplan check (scripts/check_floorplan.tcl at strip level) run by hand on the balance round's database: 20
passed, 0 failed; chain 67 has 110 flops on clk_ahb.

The first log_ready round's route: 2,318 violations after its first pass, 146 and 95 after the next two, then 2 from
about 03:05 on, as in the repair round, whose two were net47's shorts against tile 3. Its own session runs to the
64th iteration before the reroute in a new session (eco_reroute.tcl) takes it up.

State at the session's stop
---------------------------

Stamped at sources of 0b17c10: both-levels and strip-eco-balance (kept from 083072c and 9b98a40, whose flow files
are the same), tile-signoff, strip-eco and strip-swap. The first log_ready round was routing when the session
stopped and ends with it. Its files lie outside the stamps of the stages before it, and later commits change only run
records and the README, so the next ``make signoff`` in this build folder, from a clone of main, keeps every stage
through the swap and starts at the first log_ready round. What is left: both log_ready rounds, the guarded swap, the
views, the hand-off and every check (the strip's signoff run, flat timing, scan shift, four-state, the targets
check and the floorplan check on the final database).


Session of 2026-12-27, morning
------------------------------

The build folder survived. The clone /tmp/r4 was made again from main. Times are UTC, 2026-12-27.

.. list-table::
   :header-rows: 1

   * - Time
     - Commit
     - What ran
     - Outcome
   * - 04:37
     - 622e6a6
     - ``nice make signoff``: both-levels, strip-eco-balance, strip-eco and strip-swap kept; strip-eco-log started at
       sources aa411ca9c64aa2c3 (12 threads), tile-signoff again at da51b894df976f09 (4 threads), since a check's
       hash reads every flow file
     - the first log_ready round's repairs as in the evening session (331 gates to SLVT, 87 BUFx6f, 457 patch
       buffers, repair_design buffered the slew pin, no setup or hold violation left before routing)
   * - 05:06 to 05:57
     - 622e6a6
     - strip-eco-log: detailed route in the round's session, now stopped after 12 iterations
       (flow/strip/log_ready.mk)
     - 2,318 violations after the first pass (22 minutes), 146 and 95 after the next two, then 2 from the fourth
       iteration to the twelfth: net47's two M6 shorts against tile 3 again. The stop saved about 35 minutes
   * - 05:57
     - 622e6a6
     - strip-eco-log: eco_reroute.tcl in a new session
     - net47's wires removed, M7 obstructed over 771.78 to 772.084 um for the route: 69, 18, 18, then 0
       violations; 46 minutes on 12 threads. The round's report before the reroute (6_0_eco.rpt): setup +13.1 ps at
       SS, hold +3.6 ps at FF, 1 slew pin at SS; its final report after it (6_finish.rpt): setup +13.1 ps, 1 hold
       violation (-2.3 ps at FF, scan_in[22] into tile 2), 1 slew pin (wire10825/A, 323 ps against 320 ps). Stamped done at 06:47
   * - 04:37 to 06:09
     - 622e6a6
     - tile-signoff (4 threads)
     - SIGNOFF PASS tile: 29 passed
   * - 06:47
     - 622e6a6
     - strip-eco-log2 (second log_ready pass, nets of more than 4 loads left alone) at sources aa411ca9c64aa2c3
     - no gate left to take SLVT (843 behind log_ready), no tile input to BUFx6f; the hold patch put 30 BUFx2 (SLVT)
       on 26 endpoints under 24 ps (10 in front of a pin before the endpoint), none left under; no setup or hold
       violation for repair_timing; the AHB channel's 85 buffered nets held from the repairs. 30 cells added, 60 nets
       and the channel's 85 routed again
   * - 07:10 to 07:55
     - 622e6a6
     - strip-eco-log2: detailed route in the round's session (12 iterations)
     - 281 violations after the first pass, then 2 (net47 against tile 3) to the twelfth iteration. Its report before
       the reroute: setup +13.1 ps at SS, hold +3.6 ps at FF, 1 slew pin at SS
   * - 07:55 to 08:35
     - 622e6a6
     - strip-eco-log2: eco_reroute.tcl in a new session
     - 69, 18, then 0 violations; 41 minutes on 12 threads. Final report (6_finish.rpt): setup +13.1 ps at SS, the
       same hold miss as the first pass (-2.3 ps, scan_in[22] into tile 2) and slew pin (wire10825/A, 323.1 ps).
       Stamped done at 08:35
   * - 08:35 to 08:46
     - 622e6a6
     - strip-swap-log (guarded swap)
     - no gate changed flavour: setup +13.1 ps at SS, hold +3.6 ps at FF on the round's figures. Stamped done
   * - 08:46 to 09:00
     - 622e6a6
     - strip-views, then handoff
     - done
   * - 09:00
     - 622e6a6
     - the checks, side by side: strip-signoff (8 threads), flat-timing, the simulations one after another, and
       floorplan-check-strip
     - floorplan-check-strip passed at 09:01 on lrvt's 6_final.odb: 20 passed, 0 failed (chain 67 of 110 flops on
       clk_ahb, 105 of the AHB port's 194 buffers and 8 gates in the AHB rows). scan-shift-tile passed at 09:04
   * - 09:00 to 09:41
     - 622e6a6
     - flat-timing on lrvt with the tile's vt
     - passed in func and shift: setup +6.2 ps at SS, hold +13.4 ps at SS and +0.5 ps at FF, clk_core skew 87.7 ps
       at SS and 98.1 ps at FF (at most 100 ps); every loaded driver annotated
   * - 09:04 to 09:44
     - 622e6a6
     - scan-shift-strip, four-state-tile, four-state-strip
     - scan shift through all 68 chains, 0 failures; four-state tile passed; four-state strip printed FOUR-STATE PASS
       strip on the final netlist and was stopped at 09:50 in its second part (the synthesized netlist)
   * - 09:00 to 09:50
     - 622e6a6
     - strip-signoff (8 threads), stopped at 09:50 with 26 of its checks reported
     - FAIL electrical (11 of 13): slew/func/SS and slew/shift/SS, 1 pin over, wire10825/A at 0.3231 ns against
       0.32 ns. Passed: lock, size, design, structure, placement, equiv, grid, parasitics, slack (42 of 42), corners,
       crossings, bench, exceptions, macros, constrained, clocks, sdc, power, coverage, gatesim, routing, ir,
       mutants, lvs (7 of 7) and rtl. Not reached: the rest, DRC among them
   * - 09:50
     - 5bf4bc8, f53186c
     - ``make signoff`` stopped, since its strip signoff run could not pass; the fix: strip-swap-log now ends with
       flow/strip/slew_swap.tcl, which moves the driver of each pin over its slew limit to SLVT. Tried first on a
       copy of lrvt (variant slewfix, 2 threads): place15724 BUFx16f LVT to SLVT took wire10825/A from 323.1 to
       319.5 ps at SS, no other figure changed (setup +13.1 ps at SS, hold +3.6 ps at FF), no pin left over
     - the change is in the log_ready stage's files, so ``make signoff`` would run both log_ready rounds again
       (about four hours) for the same result: their recipes, scripts and inputs did not change. The guarded
       swap, views and hand-off were run by hand instead (``make strip-swap-log``, ``strip-views``, ``handoff``)

The two figures that disagree: the rounds' own reports (flow/common/eco.tcl, on the parasitics extracted from the
round's route) read hold +3.6 ps at FF, while ORFS's final report on the same variant reads -2.3 ps on scan_in[22]
into tile 2, with 23 ps of clock uncertainty. The strip's signoff run decides. The slew pin is on net15723, which
place15724 (at x = 765.3 um, y = 20.8 um) drives 158 um north up the AHB channel to wire10825 (BUFx16f), the driver
of ahb_hrdata[9]. The log_ready rounds hold the channel's 85 buffered nets from their repairs (their guides come
from eco_channel.tcl), so no round sizes that driver.
   * - 09:50 to 10:05
     - f53186c
     - ``nice make strip-swap-log`` by hand (12 threads)
     - the guarded swap as before (no gate swapped), then the slew swap: 1 pin over (wire10825/A), place15724 to
       BUFx16f SLVT (hold through it 184.7 ps at FF), 0 pins left. ORFS's final report: worst setup +13.1 ps, 0 slew,
       cap or fanout violations, and the same hold violation as before (scan_in[22] into tile 2)
   * - 10:05 to 10:13
     - f53186c
     - ``nice make strip-views`` and ``nice make handoff`` by hand
     - done (exit 0)
   * - 10:13
     - f53186c
     - floorplan-check-strip by hand on the new lrvt 6_final.odb
     - 20 passed, 0 failed

State at this session's stop
----------------------------

The strip's final database (lrvt, with the slew swap), its views and the hand-off are built in the build folder at
f53186c. No stamp was written for them: the stamps of strip-eco-log and the stages after it still hold the hashes
of 622e6a6, so ``make signoff`` from here would run both log_ready rounds again. The next step is the checks on
this database, run by hand with the databases that ``make signoff`` gives them (``make strip-signoff``,
``flat-timing``, ``scan-shift-tile``, ``scan-shift-strip``, ``four-state-tile``, ``four-state-strip``,
``check-targets`` and ``floorplan-check-strip``, with SCAN_TILE_DB, SCAN_STRIP_DB and FLAT_JOBS=2 as in the
Makefile). The strip's signoff run takes about two and a quarter hours on 8 threads.
