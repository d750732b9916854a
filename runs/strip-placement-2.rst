Strip placement 2: the 8 to 1 outline and the band stages
=========================================================

The strip was floorplanned for the 8 to 1 outline (die 1,470.5 x 183.6 um, tiles of 178.0 x 165.2 um at a pitch of
184.0 um, a 16.2 um band) and placed on a tile abstract written from the placed tile, one corner a session. Two
placements were made in build/flow/strip-dev and build/flow/strip-pre while the spine's band was being reworked, so the
RTL of each is a working state between commits 30e5875 and 560afa8 rather than a commit. Figures are ORFS's at
detailed placement, SS, ideal clocks, and are estimates.

::

    Strip die 1470.528 x 183.600 um (8.01 to 1), tile 177.984 x 165.240 um at a pitch of 184.032 um, band 16.20 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1
     - strip-dev
     - strip-pre
   * - Die
     - 2,058.0 x 148.0 um
     - 1,470.5 x 183.6 um
     - 1,470.5 x 183.6 um
   * - WNS at SS
     - -454.9 ps
     - -107.4 ps
     - -122.2 ps
   * - TNS at SS
     - -235,325 ps
     - -1,398 ps
     - -5,778 ps

The band's hops are now flop to flop, and the AHB outputs registered, which removed the -455 ps and -361 ps misses of
placement 1. The placed strip is still outside the target of -47 ps. A further run with the band's stage registers
placed by query along the band overflowed global placement (GPL-0041, 32 to 47% of the routing tiles overflowed) and
its global route did not converge, so it was stopped and its hook changes were not kept. Not run: the strip's clock
tree, routing, and flat timing across the levels.
