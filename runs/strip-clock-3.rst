Strip clock 3: balancing the band's clock against the tiles at SS and FF
=========================================================================

The routed strip of strip-route-2 missed hold at every corner, the log port's skew and flat skew, all from one clock.
We read its routed arrivals at SS, TT and FF, one corner a session, then tried changes on copies of its placement
(scratch work areas strip-x1, on the views of tile-route-2) through the tree and global route.

Arrivals of strip-route-2, routed, mean of each group in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - SS
     - TT
     - FF
   * - tile clock pins 0 to 7
     - 512 to 599
     - 429 to 505
     - 378 to 446
   * - band registers under taps 0 to 7
     - 763 to 905
     - 618 to 732
     - 532 to 630
   * - centre registers (4,684)
     - 735
     - 548
     - 439
   * - tile registers, pin plus the tile's own mean
     - 829 to 915
     - 657 to 733
     - 571 to 639

Four causes were found.

- The balance took the tile's insertion as the mean of its model's shortest and longest clock tree paths, 258.3 ps at
  SS. The tile's registers arrive at 289.6 ps on average from its pin (SS, no driving cell), so every band chain was
  set 31 ps short, and 58 ps short against the in-place figure with the tap's slew. The tile's views now give the
  registers' mean arrival per corner (``tse_tile_CORNER.insertion``, written by flow/common/abstract.tcl), and the
  balance reads it: 289.6, 227.8 and 192.7 ps at SS, TT and FF for tile-route-2.
- The centre hung on the root through a chain of 20 BUFx2 that had to stand in for the trunk's wires and the tile's
  tree. A BUFx2 stage at FF takes 0.48 of its SS delay, the trunk 0.75 and the tile's tree 0.67, so the chain trimmed
  at SS left the centre 100 to 210 ps early at FF. The centre now has a tap of its own on the trunk beside tile 3's
  and a chain of a few stages (its subtree is nearly as deep as the tile's tree).
- No buffer type tracks the tile's tree across corners. With each chain rebuilt on the same placement, a stage's FF
  delay over its SS delay was 0.48 for BUFx2 (19.3 ps at SS), 0.52 for BUFx4, 0.51 for BUFx6f, 0.54 for BUFx12f
  (16.7 ps) and 0.55 for BUFx24. Each chain is therefore set to the length whose worse error over SS and FF is least,
  in BUFx12f. That leaves the band groups about +20 ps at SS and -20 ps at FF from the tiles' registers.
- The trunk's long nets change with every route. On estimates the tile pins spread 47 ps, after the global route of
  strip-x1 77 ps, and with a minimum clock layer of M6 133 ps. The branches detour on M4 and M5 around the centre
  (clock_trunk_east_near_net: 143 um of M4, 93 um of M5 and 93 vias in strip-route-2, against 193 um of M6 and 15 vias
  on the far branch). Setting the chains on the first global route and routing the strip again left the pins 173 ps
  apart at SS, as the branches took other routes. So every
  chain now hangs below its tap (the skew chain between tap and tile pin), and the last setting is made on the routed
  strip in the ECO stage, where a change touches only the short nets beside a tap and the trunk keeps its wires.

Balance passes on the routed database of strip-route-2 (scratch run of flow/strip/clock_balance.tcl on its extracted
parasitics, slow and fast scenes): the tile pins came from 512 to 599 ps at SS to within 21 ps of the latest (SS) and
19 ps (FF), and the band groups to between +9 and +21 ps at SS and -22 to -27 ps at FF. The centre, still fed from
the root there, stayed at +54 and -69 ps, which is why it moved to the trunk.

On the placement of strip-route-2 with the new structure, after the tree (strip-x1, clock_balance.rpt): tile pins
within 21 ps, band groups +7 to +22 ps at SS and -20 to -25 ps at FF, the centre +15.5 and -6.5 ps; 4,681 hold buffers.

Not done here: a routed strip with the new structure (strip-route-3 records it), and TT, which the balance does not
read and which lies between the two corners.
