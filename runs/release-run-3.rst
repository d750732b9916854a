Release run 3: make signoff from a clean build folder on the strip's RTL for issue 23
=====================================================================================

The build folders of release runs 1 and 2 were gone with the machine, so this run starts from nothing: a clean clone
of main in /tmp/release with its build folder under /var/cache. It is the first build of the strip's RTL for issue 23
(the clk_ahb logic takes both resets through synchronizers that assert and release on clk_ahb). The tile's RTL and
flow did not change. Times are UTC, 2026-12-25 and 26.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Commit
     - What ran
     - Outcome
   * - 5afb9fb (23:06)
     - the tile alone, synthesis to global route (``make -f flow/flow.mk tile-grt``), while the strip's RTL change was
       written
     - global route done 00:13
   * - 1b5ce52 (00:13)
     - ``nice make signoff``: both-levels, at sources c0a7691eb201d321. The tile's early views and then its route,
       the strip from synthesis
     - the strip's synthesis gave 134,182 um2 of cell area against 134,186 on the RTL before the change
   * - 898e67c (00:55)
     - the strip's placement again from its global placement, with the AHB rows as an exclusive region for the port's
       buffers (the floorplan check had found the port's decode gates and output inverters in those rows)
     - stopped at detailed placement: ``[ERROR DPL-0400] Detailed improvement internal error: Unable to assign single
       height cell to segment.`` The same database without the region ran through improve_placement
   * - 3b1811f (01:14)
     - the same with ENABLE_DPO = 0
     - stopped in check_placement after optimize_mirroring: ``vector::_M_range_check: __n (which is 706) >=
       this->size() (which is 158)``
   * - 859ffad (01:20)
     - the region taken out again; the strip's placement and tree from its global placement, by hand on 3 threads
       beside the tile's route, and ``make signoff`` queued behind both
     - see below

The first make signoff stops at both-levels once the tile's route ends, since its strip branch was stopped for the
region. The second one keeps the tile's and the strip's finished steps, which ORFS judges by date.

The tile
--------

The tile's final report (base variant, before its threshold-voltage swap) reads worst setup slack -4.57 ps (TNS
-4.57 ps) and no route violation, with 204,170 cells of 29,366 um2; the swap (vt) ran in tile-views and its figures
were not read in this session.

The strip on the new RTL
------------------------

- Synthesis: 134,182 um2 of cells, against 134,186 um2 on the RTL before the change.
- Placement and tree, by hand (``make -f flow/flow.mk strip-cts`` on 3 threads, 01:20 to 01:49): setup +3.8 ps and
  hold +14.7 ps after the tree, on the tile's early views.
- Global route (both-levels of the second make signoff): repair_timing took 1,925 s on one thread for 667 hold
  endpoints, inserted 30 hold buffers and stopped with RSZ-0064 (not every hold check within the 15 ps margin); setup
  met. Overflow 11 (M6 1, the rest on M2 to M4), which the router's extra iterations leave to detailed routing.
- Detailed route (8 threads, 03:18 to 04:44, 1 h 26 min): 10,182 violations after the first pass, 4,684 after the
  second, then ``[INFO DRT-0199] Number of violations = 0.``, and no antenna violation. The final stages (fill, the
  final report) were running when the session stopped.

State at the end of the session
-------------------------------

The second ``make signoff`` (at 859ffad; later commits change only the checks' files, documents and records, which no
flow stage's hash covers) was in the strip's final report of both-levels when the session stopped, with the strip
routed clean. No stage of this run is stamped yet. ORFS keeps the steps it finished, judged by date, so a new ``make
signoff`` in the same build folder runs both-levels again from the strip's final report. Nothing of the strip on the new RTL has been
judged by signoff beyond the crossing check on its synthesized netlist, and no ECO round has run on it.
