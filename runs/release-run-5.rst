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
   * - 17:01
     - c12c432
     - strip-eco-balance (12 threads) at sources e4baab91075837d2, and tile-signoff (4 threads) beside it at
       730a04a1fc345610
     - running
