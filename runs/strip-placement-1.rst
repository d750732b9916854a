Strip placement 1: floorplan and placement on the first tile abstract
=====================================================================

The strip was synthesized with tse_tile as a black box, floorplanned from the tile's LEF and placed. The tile's
abstract was written from the placed tile of tile placement 1 (``3_place``, ideal clocks), one corner a session and
from the SDC without its driving cell, so the tile's arcs hold no clock tree and every strip figure that rests on them
is an estimate. Same RTL as tile placement 1 (``ed457e3da8af``). Run with ``make tile-abstract strip-place`` in about
7 minutes on four threads.

Floorplan
---------

::

    Strip die 2058.048 x 147.960 um, tile 251.424 x 129.600 um at a pitch of 257.472 um, band 16.20 um
    Strip tiles: 8 placed at a pitch of 257.472 um
    Strip rows: 480 rows above the band removed, 56 left

The tiles stand in R0 at 6.048 um channels with 2.16 um end margins. Rows exist only in the band, so the channels and
the north margin hold no cells. At the tile's present width the strip is 2,058 um long, 13.9 to 1 against the planned
8 to 1, and the spine's buses run about 1,000 um from the centre to each end.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - Spine cells after synthesis
     - 15,000
     - 21,243 (5,410 flops)
   * - Cells placed in the band
     -
     - 25,532 (3,827 um2, 2.8% SLVT)
   * - Band utilization (cells over the band's rows)
     -
     - 13.0%
   * - Global placement overflow
     -
     - 0.0991
   * - WNS and TNS at SS, placed, ideal clocks
     -
     - -553.1 ps and -504,933 ps, then -454.9 ps and -235,325 ps with the flow's scan-control bound
   * - Worst hold at FF, ideal clocks
     -
     - +14.6 ps
   * - Scan chains 64 to 66 and 67
     - balanced, 67 shorter
     - 1,763, 1,764, 1,764 (clk_core) and 107 (clk_ahb)

The first figure came from scan_en, which the flow leaves free for hold repair, timed at the functional period from
the centre of the band to the end tiles (-553 ps). scan_en and test_mode change only between shift and capture, so
the flow's constraints now bound their paths by the 10 ns shift period. The SDCs of the func and shift modes hold them
by case analysis and are unchanged by this.

The remaining misses (837 endpoints) are in the band's record pipeline and at the AHB port:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Cells
     - Slack (ps)
   * - u_spine.u_band_west.g_rec[0].u_centre_stage.main_valid
     - u_spine.u_band_west.g_rec[1].u_centre_stage.main_data[35]
     - 25
     - -454.9
   * - rst_ahb_n (port)
     - ahb_hresp (port)
     - 3
     - -360.8
   * - rst_ahb_n (port)
     - ahb_hreadyout (port)
     - 3
     - -347.3

In the band, a stage's valid crosses to the next stage as its load enable and then fans out to the 64 data bits, so
the hop's wire is crossed in full within one cycle (about 560 ps of repeaters). The stages were planned for a 270 um
hop, and the wider tile stretches it. rst_ahb_n reaches ahb_hresp and ahb_hreadyout through logic without a register,
so an asynchronous input meets the 1.0 ns output budget combinationally.

Checks
------

- ``check_floorplan``: 11 passed, 0 failed (AHB pins above tiles 3 and 4 on M7, each tile's scan pins below it,
  clk_core at the centre, M9 supply pins, chains).
- CI reports on the strip in the func and shift modes: the SDC reader and check_setup are clean once the reset ports
  carry an input delay of their own domain (before that, check_setup listed rst_core_n and rst_ahb_n as inputs
  without a delay, and in shift mode the band's reset stages as unconstrained, since test mode passes the reset pin
  around the synchronizers).

Not run: the strip's clock tree, routing, IR drop, and flat timing across the levels.
