Strip band 1: a taller band, judged at global route
===================================================

An experiment on the cause found in strip-route-1. The strip of commit 4abd51c was placed and given its clock tree
with the band at 21.6 um instead of 16.2 (``FLOW_OPTIONS="STRIP_BAND_HEIGHT=21.6"``, build/flow/strip-band), on the
routed tile's views, so the tile was not reshaped and the outline was 7.77 to 1 (1,501.6 x 193.3 um). Both databases
were globally routed by the same script (FastRoute, the flow's 0.25 adjustment on M2 to M7, three congestion
iterations).

.. list-table::
   :header-rows: 1

   * - Band
     - Overflow M2
     - M3
     - M4
     - M6
     - Total overflow
     - Most nets across one x
   * - 16.2 um (strip-route-1)
     - 166,614
     - 111,700
     - 91,704
     - 27,612
     - 441,849
     - 1,060 at 610 um
   * - 21.6 um
     - 22,115
     - 8,892
     - 10,680
     - 2,210
     - 59,014
     - 903 at 730 um

One third more band height took the overflow down by seven eighths, but not to zero, and the demand still peaks at
the centre. The band has to grow further (about 27 um by the same ratio), with the tile reshaped so that the outline
stays about 8 to 1, or lose wires at the centre as well. The read-data OR tree and one clock tap for the centre's
registers are the cheapest of those. No timing was judged in this run, and nothing from it is committed but this
record; STRIP_BAND_HEIGHT stays 16.2 um until the tile is rebuilt for a new band.
