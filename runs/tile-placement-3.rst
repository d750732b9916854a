Tile placement 3: the CI flow on the committed RTL
===================================================

``make ci-flow`` ran from a clean work area on the RTL of commit 774635d (sources hashed ``aeea7098cd82``): synthesis,
floorplan and placement of the tile, the tools' reports in the func, shift and flow modes, and check_floorplan. It
passed in 14 minutes on four threads:

::

    Tile sizing: cells 10335.4 um2 (11657 flops, 849.8 um2 for scan), macros 3703.3 um2, core 28631.8 um2 at 52%
    Tile die 227.232 x 129.6 um, core area 1.08 1.08 226.152 128.51999999999998
    ci-flow: constraints, macros and supplies are clean in modes func shift flow
    check_floorplan tile: 13 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1
     - Placement 3
   * - Cells after synthesis (flat)
     - 93,987
     - 79,964
   * - Flops
     - 12,914
     - 11,657
   * - Die
     - 251.4 x 129.6 um
     - 227.2 x 129.6 um
   * - Cells placed
     - 97,327
     - 80,761 (6.5% SLVT)
   * - Utilization, starting and placed
     - 51.9% and 53.3%
     - 51.9% and 52.7%
   * - WNS and TNS at SS, ideal clocks
     - -392.0 ps and -104,456 ps
     - -153.2 ps and -15,029 ps (436 endpoints)
   * - Chains
     - 8 of 1,614 or 1,615
     - 8 of 1,457 or 1,458

The remaining misses:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Cells
     - Slack (ps)
   * - u_dec.u_hist.u_rf.u_macro (history read)
     - u_cap.port_wdata[23]
     - 17
     - -153.2
   * - u_dec.u_hist.u_rf.u_macro
     - u_cap.u_crc.remainder[30]
     - 18
     - -115.9
   * - u_dec.u_hist.u_rf.u_macro
     - u_table.port_addr[7]
     - 19
     - -114.6
   * - u_noise.g_lane[0].u_lane.scaled_middle[0]
     - u_noise.g_lane[0].u_lane.scaled[28]
     - 26
     - -62.2
   * - u_noise.inject1[0]
     - u_noise.g_lane[1].u_lane.s3_x1[14]
     - 29
     - -58.2
   * - u_noise.g_lane[0].u_lane.s7_x1[0]
     - u_noise.g_lane[0].u_lane.hash[48]
     - 29
     - -53.0
   * - u_cap.u_check_map.g_layer[0].parity[30]
     - u_if.frames_decoded[30]
     - 25
     - -45.3

The history read still feeds the capture write data, the CRC and the table address through 17 to 19 cells in the
cycle of the read, after the register file's 240 ps. The layer loop has 51 ps to spare. The figures rest on the
memories' typical-only views and are estimates.

Not run on this RTL: the clock tree, the strip, and the lane sweep.

.. image:: tile-placement-3.png
