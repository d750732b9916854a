Release run 5: make signoff from a clean checkout on a new machine
==================================================================

Release run 4's build folder was lost with a change of machine before the strip's signoff run on its final database,
so this run lays out both levels again from nothing, on the present RTL. It is one ``make signoff`` in a clean clone
of main (/tmp/r5) with a build folder of its own under /var/cache, from commit c12c432. Its flow differs from
release run 4's in one setting: the repair round's own detailed route stops after 12 iterations
(STRIP_ECO_ROUTE_END_ITERATION in flow/eco.mk), as the log_ready rounds' route already did. Thread counts are
release run 4's, so every stage before the repair round's route should repeat that run. Times are UTC, 2026-12-27.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Time
     - Commit
     - What ran
     - Outcome
   * - 14:31
     - e8917c3
     - ``nice make signoff``: both-levels started at sources 59dafdabda014d60, the tile from synthesis
     - stopped at 14:52 in the tile's clock tree step, so that the run carries the next commit's flow comments
   * - 14:52
     - c12c432 (comment lines only in the flow files)
     - ``nice make signoff``: both-levels at sources e4baab91075837d2. ORFS kept the tile's synthesis, floorplan
       and placement (their files did not change), and started its clock tree again
     - done at 17:01. The tile's base final report reads setup -4.57 ps (TNS -4.57 ps) and its swap (vt) moved 25
       gates, as in release run 3. The strip's synthesis log closed at 15:12, its tree at 15:24, global route at
       16:19 (hold repair: 841 endpoints, 495 buffers), detailed route 16:19 to 16:55 (15,254, 1,953 and 1,219
       violations after the first three passes, then 0). The strip's final report reads setup -44.50 ps (TNS
       -163.21 ps), as in release run 4
   * - 17:01 to 17:25
     - c12c432
     - strip-eco-balance (12 threads) at sources e4baab91075837d2
     - routed clean (138, 3, then 0 violations). Setup -44.5 ps at SS (16 endpoints, TNS -201.0 ps), hold -17.1 ps
       at FF (58), 127 slew pins at SS, as in release run 4
   * - 17:01 to 17:38
     - c12c432
     - tile-signoff (4 threads) at sources 730a04a1fc345610
     - SIGNOFF PASS tile: 29 passed (setup +4.3 ps, 4.4091 million frames a second)
   * - 17:25 to 18:10
     - c12c432
     - strip-eco (repair round, 12 threads) at sources 10783c624b70c2aa, its own route stopped after 12
       iterations
     - 5,474, 258, 164, 7, 3, 3, then 2 violations from the 7th iteration to the 12th (net47's M6 shorts against
       tile 3). The round's report: setup -30.8 ps at SS (1 endpoint), hold -8.9 ps at FF (8), 1 slew pin at SS,
       as in release run 4. The reroute in a new session: 73, 22, 22, 1, 1, then 0 violations
   * - 18:10 to 18:16
     - c12c432
     - strip-swap
     - 36 gates to SLVT: setup +11.7 ps at SS, hold -8.9 ps at FF (8 endpoints), 1 slew pin, as in release run 4
   * - 18:16 to 18:58
     - c12c432
     - strip-eco-log (first log_ready round) at sources a21e18c55feeaf7d
     - 2,318, 146, 95, then 2 violations to the 12th iteration. The round's report: setup +13.1 ps at SS, hold
       +3.6 ps at FF, 1 slew pin at SS, as in release run 4. The reroute: 0 violations
   * - 18:58 to 19:36
     - c12c432
     - strip-eco-log2 (second log_ready pass)
     - 2 violations to the 12th iteration, then 0 after the reroute. The round's report: setup +13.1 ps at SS, hold
       +3.6 ps at FF, 1 slew pin at SS (wire10825/A), as in release run 4
   * - 19:36 to 19:48
     - c12c432
     - strip-swap-log (guarded swap, then the slew swap), strip-views, handoff
     - the guarded swap changed no gate. The slew swap moved place15724 from BUFx16f LVT to SLVT (hold through it
       184.7 ps at FF), and no pin was left over its slew limit. ORFS's final report: worst setup +13.07 ps, worst
       slew slack +0.46 ps against 320 ps. Every flow stage is stamped
   * - 19:48
     - c12c432
     - the checks side by side: strip-signoff (8 threads), flat-timing, the simulations one after another, and
       floorplan-check-strip
     - floorplan-check-strip passed at 19:48 (20 passed, 0 failed, chain 67 of 110 flops on clk_ahb).
       scan-shift-tile passed at 19:50
   * - 19:48 to 20:05
     - c12c432
     - strip-signoff
     - 28 checks passed by 20:12, among them electrical (13 of 13), slack (42 of 42), crossings, clocks, ir, lvs
       (7 of 7), gatesim and mutants. DRC and the checks after it were still running at the session's stop, which
       ends them
   * - 19:48 to 20:06
     - c12c432
     - flat-timing (tile vt with strip lrvt)
     - FLAT TIMING PASS in func and shift: setup +6.2 ps at SS, hold +13.4 ps at SS and +0.5 ps at FF, clk_core
       skew 87.7 ps at SS and 98.1 ps at FF (at most 100 ps), every loaded driver annotated
   * - 19:50
     - c12c432
     - scan-shift-strip, then four-state-tile and four-state-strip
     - scan shift through all 68 of the strip's chains passed, then four-state-tile and four-state-strip passed
       (20:16)

State at the session's stop
---------------------------

Every flow stage and tile-signoff, floorplan-check-strip, scan-shift-tile, scan-shift-strip, four-state-tile,
four-state-strip and flat-timing are stamped at the sources of
c12c432 in /var/cache/khujand-r5-build. The strip's signoff run had not reached its verdict: it stops with the
session, before DRC. In a later session with the same build folder, ``make signoff`` from a clone of main keeps every
stamped stage and check, and runs strip-signoff and check-targets. Commits
after c12c432 change only run records, the README and documents, which no stage's hash reads.
