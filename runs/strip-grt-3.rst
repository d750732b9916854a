Strip global route 3: layer reserve on the band's horizontal layers
===================================================================

Global routing of strip-route-2 ended with 277 gcells over (M2 137, M4 113, M6 25), all one or two tracks over in
the band beside the centre's clearance. With that overflow ORFS's repairs after global routing rerouted with their
congestion iterations each time and had not ended after 30 minutes, so they were skipped, and detailed routing then
lost 125 ps of setup and 53 slew pins to detours around the centre (strip-route-2).

We read the global router's usage by layer on the placement of strip-route-2 (scratch work area strip-x1, views of
tile-route-2, four threads). The band's demand is horizontal: M2, M4 and M6 were 26 to 42% used, the vertical layers
under 11%. The stock reserve of 25% on every layer takes away tracks that the horizontal layers need and the
vertical layers do not use. Lowering the reserve on the horizontal layers alone was tried twice on the same
placement and tree, nothing else changed.

.. list-table::
   :header-rows: 1

   * - Reserve on M2, M4, M6
     - Overflow (gcells)
     - Result
   * - 25% (stock, strip-route-2)
     - 277
     - repairs skipped
   * - 15% (strip-x1)
     - 44
     - not taken
   * - 10% (strip-x1)
     - 0
     - taken (flow/strip/global_route.tcl)

The vertical layers keep the stock reserve. With no overflow the repairs after global routing run again
(SKIP_INCREMENTAL_REPAIR = 0), and their incremental reroutes accept any overflow that a repair brings, as the first
route does, for detailed routing to clear.

The logs of strip-x1 were kept only on the machine that ran it, which was replaced before they were copied here, so
the figures above are those read off its reports at the time. The first full strip with this setting (strip-s4) was
stopped at global routing when that machine was replaced, and strip-route-3 is the routed result.
