Tile route 1: the first tile through clock tree, routing and GDS
================================================================

The tile of commit 5ffeb7e (tile RTL unchanged through a7cb07b) was taken from synthesis to GDS with
``make -f flow/flow.mk tile-views`` on eight threads: synthesis to placement 16 minutes, clock tree 25, global and
detailed routing 72, fill, final report, GDS and the three timing views 11. Figures are ORFS's at SS with the memories'
typical views derated, so they are estimates; signoff's own figures are in the tile's sign-off record.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS
     - TNS at SS
     - Other
   * - detailed placement
     - -7.2 ps
     - -11.1 ps
     - 77,909 placed cells, as tile-placement-5
   * - clock tree and repair
     - -51.4 ps
     - -366.4 ps
     - 6,649 hold buffers for 4,568 endpoints
   * - global route and repair
     - -2.1 ps
     - -2.3 ps
     - no overflow (23.7% of the resources used), 335 more hold buffers
   * - detailed route
     -
     -
     - 0 violations after the last iteration, 0 antenna violations
   * - final
     - -18.6 ps
     - -55.5 ps
     - 87,435 cells besides fill and taps, 16,656 um2, 55% utilization

The worst path at every stage is the one left from placement, from the check map's parity to the capture buffer's
port address (19 cells)::

    Startpoint: u_cap.u_check_map.g_layer[3].parity[17]$_SDFFE_PP0P_
    Endpoint: u_cap.port_addr[3]$_DFFE_PP_
                                    -51.41   slack (VIOLATED)     (clock tree stage)

It needs a register between the capture decision and the port mux in the RTL (tse_capture), which is the next RTL
change together with the reset of record_last (the four-state check's miss).

Hold repair (review finding R11). With the memory clock pins on their own buffers two stages above the registers, the
tree's hold repair still added 6,649 buffers, and routing 335 more, 7,777 in the final netlist (about 9% of the
tile's cells). Most sit on scan inputs (SI), which the flow's SDC leaves free so that shift paths get hold repair, and
on the memories' data inputs (wdata_in of the posterior store). The final report's worst hold endpoint is a check-node
unit's SI pin. The hold slack at FF as signoff measures it is in the tile's sign-off record.

The memory tap and the tree. The register tree's insertion at SS is about 257 ps from clk_core to the leaves, and the
noise lanes' clock gate sits 94 ps after the root, so the final report shows 230 ps of setup skew against the gate's
enable register, which is a clock-gating check and not register skew.

Not judged here: signoff's timing with extracted parasitics at both corners, IR drop (the final report's own analysis
fed from the pins gives 43.5 mV worst, which is not signoff's figure), DRC and LVS.
