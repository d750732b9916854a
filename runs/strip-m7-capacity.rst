Strip M7 capacity over the tiles
================================

The strip routes signals on M2 to M7 over eight hardened tiles whose abstract obstructs M1 to M6 over the whole
tile (``write_abstract_lef -bloat_occupied_layers``, since the tile routes on M6). Global routing gave M7 no capacity
over the tiles, which sent the AHB port into the channel between tiles 3 and 4 (strip-band-2). We looked for the
cause on a copy of the placed database of strip-route-2 (build/flow/strip), in OpenROAD 26Q2 on four threads, with
the scripts in build/m7-exp. Each run changed one thing and globally routed twenty test nets alone, each from an M7
pin on the north edge over tile 3 to an M7 pin straight below it on the south edge of the band. A straight route is
193.8 um long, and a detour runs through the channel. The resources are the global router's own (GRT-0053, before
layer adjustment).

Cause
-----

The global router treats the routing layer directly above the highest layer that a block's abstract obstructs as
a transition layer and cuts its capacity over that obstruction. Where another routing layer lies above, the cut is
to about half (M7 keeps about 4 of its 9 tracks a gcell). Where the transition layer is itself the top routing
layer, it keeps nothing. Our abstract's highest obstruction is M6 and the strip's top routing layer is M7, so M7 is
both, and it loses every track over the eight tiles. The same rule held at every layer that we tried:

- Obstructions to M5 with M6 as the top layer left M6 at 1,332,633, the same as when M6 itself is obstructed.
- Obstructions to M4 with M5 as the top layer left M5 at 1,866,260, the same as with obstructions to M6.
- Obstructions to M4 with M7 as the top layer gave M5 6,311,591 against 1,866,260 obstructed and 10,855,083 with
  the tiles removed, so about half over the tiles, and left M6 and M7 whole.

Routing obstructions that belong to the strip's own block, rather than to the tile's abstract, are not treated so.
The tiles' M6 supply pins, the strip's M7 straps and their V6 cuts, the macro extension and the layer adjustment
are not the cause. The strip's databases hold no halos, placement blockages or routing obstructions at the floorplan,
placement or clock tree (MACRO_PLACE_HALO only feeds the macro placer). The installed documents do not describe the
rule. The binary carries a routine ``grt::GlobalRouter::adjustTransitionLayers``, which fits what we measured.

So the tool is not at fault. The rule is a step of its own in the router and behaves the same at every layer, and
the zero capacity comes from our setup, in which a fully obstructed M6 sits right under the top routing layer. The statement that global routing gives M7 no
capacity over a hardened block holds only for that setup.

Variations
----------

.. list-table::
   :header-rows: 1

   * - Variation
     - M6 resources
     - M7 resources
     - Straight test nets
     - Mean test net length (um)
   * - As built (abstract obstructs M1 to M6, top layer M7)
     - 1,332,633
     - 1,308,634
     - 0 of 20
     - 324.5
   * - Tiles removed
     - 8,034,273
     - 7,298,673
     - 20
     - 193.8
   * - Tile supply pins cut to one small M6 rectangle each
     - 1,332,633
     - 1,308,634
     - 0
     - 324.5
   * - Strip M7 straps and their V6 and V7 cuts over the tiles removed
     - 1,332,633
     - 1,413,939
     - 0
     - 323.8
   * - Only the V6 cuts over the tiles removed
     - 1,332,633
     - 1,309,557
     - 0
     - 323.6
   * - Every supply shape removed
     - 1,486,558
     - 1,466,336
     - 0
     - 325.5
   * - Macro extension 0 (the default)
     - 1,332,633
     - 1,308,634
     - 0
     - 324.5
   * - Macro extension 2
     - 1,198,414
     - 1,194,533
     - 0
     - 329.0
   * - No layer adjustment on M7
     - 1,332,633
     - 1,308,634
     - 0
     - 328.6
   * - Abstract without the M6 obstruction
     - 3,786,165
     - 7,298,673
     - 20
     - 193.8
   * - Abstract without metal obstructions
     - 7,241,408
     - 7,298,673
     - 20
     - 193.8
   * - Abstract written without bloating (926 M6 rectangles)
     - 4,173,396
     - 4,720,578
     - 0
     - 308.4
   * - Top layer M8 for global routing, M8 adjusted to zero
     - 1,332,633
     - 3,874,763
     - 13
     - 201.4
   * - Abstract obstructs M1 to M5, strip obstruction on M6 over each tile
     - 1,280,795
     - 7,298,673
     - 20
     - 193.8

The as-built figure equals the flow's own global route of the strip (M7 1,308,634 in 5_1_grt.log). Strip-band-2
read 1,239,968 and 7,239,089 on the earlier tile's views. Without the M6 obstruction, M7 has exactly the resources
that it has with the tiles removed. The unbloated abstract still leaves an M6 rectangle under some gcell of every
column, so no test net crossed.

Lines from the global router, as built and then without the M6 obstruction::

    M6         Horizontal    1332633        911181          31.63%
    M7         Vertical      1308634        882883          32.53%
    [INFO GRT-0237] Net probe_10 global route wire length: 390.45um

    M6         Horizontal    3786165       2740862          27.61%
    M7         Vertical      7298673       4918076          32.62%
    [INFO GRT-0237] Net probe_10 global route wire length: 193.80um
            Layer M7   : 193.80um

Proposed change
---------------

We propose that the strip read its own copy of the tile's abstract with obstructions on M1 to M5 only, written by
the same abstract step beside the hand-off LEF, which keeps M6. The strip's floorplan then places a routing
obstruction on M6 over each tile, so that M6 stays closed to the strip's routers. In the run above this gave M7 its
full 7,298,673 and kept M6 closed over the tiles, and all twenty test nets crossed tile 3 straight on M7. The AHB
pins stay on the north edge, and their routes could then cross the tiles on M7.

A change of settings alone would be to route globally up to M8 with M8 adjusted to zero. That gives M7 back only in
part (3,874,763, 13 of 20 test nets straight), and the detailed router takes its top layer from the same database
setting, so it would have to be held to M7 separately.

Not checked
-----------

- Neither change was run through the whole flow. Global routing of the full netlist, detailed routing and DRC with
  them are not done.
- Whether the power grid's V6 cuts onto the tiles' M6 pins and detailed routing accept a block obstruction on M6
  over those pins is not known.
- The global router's source is not installed, so the rule is taken from these measurements and not from its code.
  We did not try a macro that is not a block, nor region adjustments.
