Tile placement 4: the tile shaped for an 8 to 1 strip
=====================================================

The strip keeps its outline of about 8 to 1, so the tile's height is no longer fixed at 129.6 um. The floorplan hook
now takes the core area from the synthesized netlist at 52% starting utilization, as before, and chooses the tile's
aspect so that eight tiles, seven channels, the end margins, the spine band and the north margin give a strip of
8 to 1. The RTL is that of commit 774635d, the same as tile placement 3. Run with ``make -f flow/flow.mk tile-place``
on four threads in 13 minutes 50 seconds.

Outline
-------

With a tile of W x H um, the strip is 8 W + 7 c + 2 e wide and b + H + n high, for the channel c = 6.048 um, the end
margin e = 2.16 um, the band b = 16.2 um and the north margin n = 2.16 um (``flow/common/outline.mk``, read by both
levels). With the core margin m = 1.08 um all round, an aspect A of the strip gives the tile's core

    wc = (A / 8) hc + K, where K = (A (2 m + b + n) - 16 m - 2 e - 7 c) / 8 = 12.528 um at A = 8,

and wc hc must equal the core area, which makes a quadratic in hc. The width is then rounded up to 0.432 um (site and
M5 pitch) and the height to two rows (0.54 um):

::

    Tile sizing: cells 10335.4 um2 (11657 flops, 849.8 um2 for scan), macros 3703.3 um2, core 28631.8 um2 at 52%
    Tile outline: core 175.59 x 163.06 um solves 28631.8 um2 at a strip aspect of 8.0 (K = 12.528 um)
    Tile die 177.984 x 165.240 um, starting utilization 51.9%, strip 1470.528 x 183.600 um at 8.01 to 1

The macro placement is unchanged. The posterior and V2C stacks (88 um high) stand at the top of the taller core, the
SRAM columns 12 um above its bottom, and the noise lanes fill the south-west below the posterior stack, next to the
job pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 3
     - Placement 4
   * - Die
     - 227.2 x 129.6 um
     - 178.0 x 165.2 um
   * - Strip it makes
     - 1,865 x 148 um, 12.6 to 1
     - 1,471 x 184 um, 8.0 to 1
   * - Cells placed (taps and fill excluded)
     - 80,761 (6.5% SLVT)
     - 79,862 (6.6% SLVT)
   * - Utilization, starting and placed
     - 51.9% and 52.7%
     - 51.9% and 52.5%
   * - Global placement overflow
     - 0.0990
     - 0.0993
   * - WNS and TNS at SS, ideal clocks
     - -153.2 ps and -15,029 ps (436 endpoints)
     - -125.9 ps and -9,569 ps (337 endpoints)
   * - Worst hold at FF, ideal clocks
     -
     - -12.7 ps
   * - Chains
     - 8 of 1,457 or 1,458
     - 8 of 1,457 or 1,458

The squarer tile shortens the wires between the datapath column and the south-edge pins. The worst paths are the same
RTL-structural ones as in placement 3, and their slack moved with the wires only:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Cells
     - Slack (ps)
   * - u_dec.u_hist.u_rf.u_macro (history read)
     - u_cap.port_wdata[23]
     - 16
     - -125.9
   * - u_dec.u_hist.u_rf.u_macro
     - u_table.port_addr[7]
     - 18
     - -92.9
   * - u_dec.u_hist.u_rf.u_macro
     - u_cap.u_crc.remainder[30]
     - 17
     - -74.1
   * - u_if.frame_scale[1]
     - u_noise.g_lane[3].u_lane.scaled_low[19]
     - 27
     - -73.4
   * - u_noise.inject1[0]
     - u_noise.g_lane[1].u_lane.hash[60]
     - 27
     - -67.1

Checks
------

- ``check_floorplan``: 14 passed, 0 failed. The new item holds the tile to the outline (the strip it makes within 3% of
  8 to 1).
- The tile's abstract, written from this placement, gave a strip floorplan of 1,470.528 x 183.600 um (8.01 to 1) with
  the tiles 184.032 um apart.

.. image:: tile-placement-4.png
