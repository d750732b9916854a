Strip band 2: a 27 um band with the read-data tree, judged at global route
==========================================================================

The strip of commit 84a6696 (27 um band, read data on the fields tree, centre logic on one clock tap by position) was
placed and given its clock tree on the previous routed tile's views (tile-route-1, so the tile was not reshaped and the
outline was 7.56 to 1), and globally routed with the flow's settings (build/flow/strip-s3a). The run was stopped in
the repair after global routing, once the overflow was read.

.. list-table::
   :header-rows: 1

   * - Band
     - M2
     - M3
     - M4
     - M5
     - M6
     - Total overflow
   * - 16.2 um (strip-route-1)
     - 166,614
     - 111,700
     - 91,704
     - 0
     - 27,612
     - 441,849
   * - 21.6 um (strip-band-1)
     - 22,115
     - 8,892
     - 10,680
     - 0
     - 2,210
     - 59,014
   * - 27 um and read-data tree
     - 2,543
     - 2,747
     - 1,555
     - 4,447
     - 551
     - 11,844

Two causes remained, both read from the congestion report.

- 7,192 of the overflow is vertical, one unit in every gcell over tiles 3 and 4 on the AHB nets (for example
  ahb_hwdata[28], ``capacity:0 usage:1``). Global routing gives the top routing layer no capacity over a hardened
  block, although the tile's abstract has no M7 obstruction. M7's resources read 1,239,968 with the tiles and
  7,239,089 with the tiles removed from the same database, and removing the strip's own M7 straps changed them by
  only 10%. So the AHB port now enters in the channel between tiles 3 and 4, on every other track of M3, M5 and M7
  clear of the straps, and runs south in the channel (flow/strip/pins.tcl).
- 4,108 of the horizontal overflow lies between x = 600 and 650 um. Every band stage that would fall inside the
  centre's clearance (tile 3's three stages and tile 2's first, and the mirror on the east) was held at exactly
  120 um from the centre, which packed that 25 um of band to 74% against 50 to 60% elsewhere at the centre, with
  1,148 nets across x = 625 against 700 to 800 at its neighbours. Such stages now keep their order beyond the
  clearance, at the clearance plus half their own distance from the centre, and the band is placed at 45% density
  instead of 60% (flow/strip/band_stages.tcl, flow/strip/config.mk).

After the tree the flow's repair found no setup miss against its own margin but left one path at -99.5 ps: tile 0's
centre-end register (u_band.g_tile[0].u_centre.current), placed just outside the clearance and so clocked from tap 3,
into its record queue on tap 4, with 15 hold buffers on it from the same tap split. The centre's registers are now
chosen by name (everything but the band stages, field registers and record credits) and all hang on tap 4. The
tree step added 6,161 hold buffers to 4,141 endpoints, mostly on the hops between taps. No detailed route, timing
sign-off or GDS came from this run.

Follow-up runs
--------------

Three more placements, each judged at global route (build/flow/strip-s3b to s3d; the last two on the reshaped tile of
tile-route-2):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers at the tree
     - Overflow
   * - s3b
     - AHB port in the channel, clamped stages at the clearance plus half their distance, 45% density
     - 8 (hold repair stopped at -157 ps)
     - 1,845
   * - s3c
     - the centre on its own chain and the balance after the tree, clamped stages at the clearance plus their
       distance, blocks at a third of the density
     - 5,248
     - 8,256
   * - reshaped tile, same settings
     - (the first strip run on tile-route-2, stopped after global route)
     - 1,382
     - 7,896
   * - s3d
     - every tile's stages mapped in order from the clearance to its pins
     - 4,170
     - 277

In s3b the vertical overflow was gone, but hold repair had failed: the 5,437 centre registers on tap 4 were clocked
185 ps after every other tap's (960 against 775 ps at SS), so the repair stopped at -157 ps and left out the buffers
that the other runs carry. The centre's own chain and the balance after the tree (flow/strip/clock_balance.tcl)
brought every chain's mean to within 13 ps of the tiles' edge. In s3c and its rerun on the reshaped tile, 7,000 of
the overflow lay in 50 um east of the centre. The tiles' band pins sit at each tile's east edge, so tile 4's pins are
just past the clearance, and the rule of the clearance plus the distance had put its stage 2 beyond its stage 3
(177, 227 and 171 um from the centre) and stacked six blocks there, three of them 189-bit field registers. The
mapping in order from the clearance to the pins spread them over 140 to 215 um, and the overflow fell to 277.
