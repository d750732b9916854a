Strip route 4: the strip's next build, stopped at global route
==============================================================

A new strip build from the same RTL (84a6696), started to carry two flow changes that strip-route-3 cannot take on
its routed database: the tile abstract with every obstruction widened to the tile's whole outline
(flow/common/abstract.tcl), and M3 kept out of the AHB channel between tiles 3 and 4 at the first global route
(flow/strip/global_route.tcl). Every stage read the final views of the tile's swap round (tile-vt-1). It ran in
a work area of its own beside the sign-off runs, with four threads up to global route and seven for detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - strip-route-3
     - strip-route-4
   * - Placement, setup (flow, SS)
     - +72.1 ps
     - +111.2 ps
   * - Global route overflow
     - 0
     - 0 (M4 at 42.3%, M6 27.6%, M2 19.3%, M3 8.3%)
   * - Global route, setup (flow, SS)
     - +6.3 ps
     - +0.1 ps
   * - AHB inputs by the layer of their longest vertical guide (M3 / M5 / M7)
     - 37 / 10 / 9, read after an incremental reroute of the repair round
     - 11 / 40 / 5, one input with no vertical guide

The first global route took the region adjustment (``AHB channel: M3 capacity cut by 95% over 771.984 27.0 778.032
191.7`` in its log): 45 of the 56 AHB inputs now run south on M5 or M7, whose resistance is a half and a third of
M3's. Eleven remain on M3, so the slew of those inputs may still miss after routing.

Detailed routing was stopped by the kernel's out-of-memory killer after an hour (``Out of memory: Killed process
(openroad.bin)``, ``Command terminated by signal 9``), at 60% of its first pass with 7,668 violations, while the
strip's hold round (14.7 GB) and the strip's whole sign-off run shared the machine's 47 GB. The global route's
database is kept; detailed routing, the final report and the ECO stage's rounds are still to run
(``make -f flow/flow.mk strip-final strip-eco STRIP_WORK=build/flow/strip4``), with no other router beside it.

This build did not go on: the machine was replaced before the next session, and its work area went with it. Its two
changes are carried by strip-route-5, which adds rows for the AHB port's buffers at the channel's north end
(runs/strip-route-5.rst).
