Strip route 3: the strip with the new clock balance, mesh and layer reserve, routed
===================================================================================

The strip of commit 2dbc562 (frozen RTL of 84a6696) was built from synthesis to the final database while the tile
of tile-route-3 was still being built, to save about an hour. Its stages read three sets of tile views, all written
from the same tile build, one corner a session:

- synthesis, floorplan and placement: the views of the tile's placement (3_place, no clock tree), three threads;
- clock tree, global and detailed routing: the views of the tile's global route (5_1_grt, tree built, placement
  estimates; insertion 302.1 ps at SS and 200.1 ps at FF), three, four and ten threads;
- fill, final report, GDS and everything after: the tile's final views (6_final, insertion 289.0 and 191.7 ps).

A ``make signoff`` from a clean checkout reads the final views at every stage, so its strip will not repeat this one
exactly. The strip's final balance is made on the routed database with the final views in either case.

.. image:: strip-route-3.png

.. list-table::
   :header-rows: 1

   * - Stage
     - strip-route-2
     - strip-route-3
   * - Placement, setup (flow, SS)
     - +23.1 ps after the tree
     - +72.1 ps
   * - Clock tree: tile pins, band groups and centre from the tiles' registers (SS / FF)
     - chains trimmed at SS only
     - pins within 19.5 / 18.9 ps, band +9.8 to +22.2 / -20.4 to -27.2 ps, centre +9.0 / -9.3 ps
   * - Global route overflow
     - 277
     - 0 (M4 at 39.9%, M6 26.1%, M2 18.8%)
   * - Repair after global routing
     - skipped
     - ran: 956 hold buffers, 8 slew buffers; setup +6.3 ps, hold +14.5 ps
   * - Detailed route
     - 17,043 ... 0 violations, 31 minutes on 12 threads
     - 16,142, 2,176, 1,257, 42, 2, 2, 0; 75 minutes on 10 threads beside the tile's sign-off
   * - Final (flow, extracted, SS / FF)
     - setup -101.7 ps, hold -107.5 ps
     - setup -30.3 ps, hold -25.3 ps (TNS -535 ps), slew over on 38 pins
   * - Standard cells
     - 41,176
     - 44,059

The overflow is gone with the 10% reserve on the horizontal layers (strip-grt-3), so the repairs after global
routing ran, and the setup miss of strip-route-2 at the log merger's fetch select did not come back. What detailed
routing lost again is clock balance: the trunk's long nets took other routes, and the tile pins and band groups came
out of line. Read on the routed database at the start of the ECO stage, the band groups stood -54 to +44 ps at SS and
-59 to -5 ps at FF from the tiles' registers, which is the hold and most of the setup left.
