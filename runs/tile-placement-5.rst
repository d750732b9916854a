Tile placement 5: the reworked periphery RTL
============================================

The tile was synthesized and placed on the RTL of commit 560afa8, in which capture registers the history read before
any logic, the noise lanes run one Threefry round or key injection a stage, the multiplies are kept as carry-save
words and the register reads are registered in two levels. The flow is that of tile placement 4, with the outline
derived for an 8 to 1 strip. Run with ``make -f flow/flow.mk tile-place`` on four threads in 12 minutes 24 seconds.

::

    Tile sizing: cells 10868.2 um2 (13720 flops, 1000.2 um2 for scan), macros 3703.3 um2, core 29945.5 um2 at 52%
    Tile outline: core 179.43 x 166.90 um solves 29945.5 um2 at a strip aspect of 8.0 (K = 12.528 um)
    Tile die 181.872 x 169.560 um, starting utilization 51.8%, strip 1501.632 x 187.920 um at 7.99 to 1

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 4 (774635d)
     - Placement 5 (560afa8)
   * - Flops
     - 11,657
     - 13,720
   * - Die
     - 178.0 x 165.2 um
     - 181.9 x 169.6 um
   * - Cells placed (taps and fill excluded)
     - 79,862 (6.6% SLVT)
     - 77,909 (5.2% SLVT)
   * - Utilization, starting and placed
     - 51.9% and 52.5%
     - 51.8% and 51.8%
   * - Global placement overflow
     - 0.0993
     - 0.0999
   * - WNS and TNS at SS, ideal clocks
     - -125.9 ps and -9,569 ps (337 endpoints)
     - -7.2 ps and -11.1 ps (2 endpoints)
   * - Worst hold at FF, ideal clocks
     - -12.7 ps
     - -12.4 ps
   * - Chains
     - 8 of 1,457 or 1,458
     - 8 of 1,715

The placed tile is within the target of -47 ps (5% of the period) without timing repair, which the flow leaves to the
clock tree step. The two endpoints left are one path of logic depth, with little wire in it:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Cells
     - Slack (ps)
   * - u_cap.u_check_map.g_layer[3].parity[17]
     - u_cap.port_addr[3]
     - 19
     - -7.2
   * - u_cap.u_check_map.g_layer[3].parity[17]
     - u_cap.port_addr[1]
     - 20
     - -3.9

The check map's parity bits go through four levels of wide AND gates (every check satisfied) and an OR into the
selection of the capture buffer's address, 818 ps of cells after the clock-to-output. The hold figure is before the
clock tree and its hold repair. The figures rest on the memories' typical-only views and are estimates.

Checks
------

- ``check_floorplan``: 14 passed, 0 failed (outline 7.99 to 1, eight chains of 1,715 flops).
- The abstract (``make -f flow/flow.mk tile-abstract TILE_ABSTRACT_SOURCE=3_place``, 39 seconds for three corners)
  was written from this placement for the strip.

Not run: the clock tree, routing and IR drop of this tile.

.. image:: tile-placement-5.png
