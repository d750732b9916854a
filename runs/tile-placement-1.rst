Tile placement 1: first floorplan and placement of the real RTL
=================================================================

The tile (NOISE_LANES = 4) was synthesized flat, sized at the 52% starting utilization, floorplanned by the tile hooks
and placed, with the scan swap and the eight chains stitched after global placement. The RTL is the state whose
concatenated sources hash to ``ed457e3da8af`` (sha1, first 12 digits). Run with ``make tile-place`` on four threads in
14 minutes (synthesis 2:19, floorplan 1:16, global placement 6:01, repair 1:45, detailed placement 1:50).

Sizing
------

The floorplan hook read the synthesized netlist and counted every DFFHQN at the size of its SDFH twin:

::

    Tile sizing: cells 11847.8 um2 (12914 flops, 941.4 um2 for scan), macros 3703.3 um2, core 31716.4 um2 at 52%
    Tile die 251.424 x 129.6 um, core area 1.08 1.08 250.344 128.51999999999998

The height is held at 129.6 um by the strip, so the width takes all of the growth. The plan's provisional tile was
142 x 129 um for 5,800 um2 of cells. The cells came out at twice that, and the die is 77% wider.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - Cells after synthesis (flat)
     - 29,700
     - 93,987
   * - Flops
     - 10,700
     - 12,914
   * - Cells placed (taps and fill excluded)
     - 33,000
     - 97,327
   * - Cell area placed
     - 5,800 um2
     - 13,120 um2
   * - Die
     - 142 x 129 um
     - 251.4 x 129.6 um
   * - Utilization, starting and placed
     - 52%
     - 51.9% and 53.3%
   * - SLVT share of cells
     - at most 28%
     - 5.8%
   * - Global placement overflow
     - 0.10
     - 0.0985
   * - WNS and TNS at SS, placed, ideal clocks
     - within 5% of the period (-47 ps)
     - -392.0 ps and -104,456 ps (1,056 endpoints)
   * - Worst hold at FF, ideal clocks
     -
     - -12.2 ps

The timing figures are ORFS's own (``report_wns``, ``report_tns`` in ``3_detailed_place.rpt``) and rest on the memories'
typical-only views, so they are estimates. The decoder's layer loop closes (+31 ps at its worst endpoint). The misses
are in the noise lanes, capture and the tile interface:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Cells
     - Slack (ps)
   * - u_dec.u_hist.u_rf.u_macro (history read)
     - u_cap.port_wdata[5]
     - 30
     - -392.0
   * - u_dec.u_hist.u_rf.u_macro
     - u_table.port_addr[4]
     - 32
     - -384.7
   * - u_dec.u_hist.u_rf.u_macro
     - u_cap.u_crc.remainder[8]
     - 30
     - -378.1
   * - u_noise.inject1_sum[1]
     - u_noise.g_lane[2].u_lane.s3_x1[31]
     - 31
     - -178.5
   * - u_noise.inject1[0]
     - u_noise.g_lane[1].u_lane.hash[61]
     - 31
     - -176.7
   * - u_if.frame_scale[1]
     - u_noise.g_lane[3].u_lane.scaled_low[19]
     - 28
     - -174.5
   * - u_cap.best_scale[0]
     - u_cap.best_scale[8]
     - 24
     - -153.3
   * - u_dec.u_hist.u_rf.u_macro
     - u_cap.u_check_map.g_layer[0].parity[2]
     - 17
     - -124.7
   * - u_noise.g_lane[0].u_lane.hash[33]
     - u_noise.g_lane[0].u_lane.fraction[2]
     - 27
     - -124.7
   * - u_if.frame_seed[33]
     - u_noise.inject3_sum[31]
     - 31
     - -115.4
   * - u_if.frames_decoded[1]
     - u_if.cfg_rdata[26]
     - 29
     - -96.8

The worst group starts at the history register file (240 ps of derated clock-to-output) and runs the oscillation map
and a CRC-32 step (about 20 XOR levels) into the capture buffer's write data, the table address and the CRC register
in the same cycle. It already missed by 350 ps at synthesis, before any wire, so it needs a register stage in the RTL.
The noise-lane paths are 32-bit additions of the Threefry rounds chained two to a stage.

Port budgets
------------

Every tile port but the clock, the scan controls and the chains is registered in the tile and by the spine flop below
it in the band, so a boundary path has one register at each end. The spine's share is its clock-to-output (65 to 90 ps
for the SDFHx1 in this run at SS), about 40 um of band wire with one repeater (60 ps) and the 100 ps of skew allowed
across both levels, about 240 ps. The SDC gives the outside a third of the period (312.4 ps in and out, 3.33 ns in
shift mode), which leaves 597 ps inside for a pin, its port buffer and a register. In this run the worst input path has
273 ps of slack at SS (rec_ready into the load enable of the record skid buffer, u_if.u_record.main_data) and the worst
output 311 ps (job_ready), so the budget holds on the tile's side with ideal clocks.

Checks
------

- ``check_floorplan``: 13 passed, 0 failed (utilization, keep-outs, pin sides, R0 and MY, eight chains of 1,614 or
  1,615 flops, routing layers M2 to M6).
- CI reports (``ci_reports.tcl``): check_setup and the SDC reader are clean in the func, shift and flow modes,
  ``check_placement`` and both supply nets are clean, and no supply pin is open.
- ``signoff run signoff/tile.toml --early`` on ``3_place.odb``: lock, placement, exceptions and constrained pass. sdc
  fails with ``no [[timing.port]] gives input_ns`` for every port, because the tile's configuration has no port budget
  yet. With the budget of the SDC (a third of the period each way, BUFx4_ASAP7_75t_L, 4 fF) added as a
  ``[[timing.port]]`` entry in a scratch copy of the configuration, all 20 sdc items pass.

Not run or not checked: clock tree, routing, IR drop and the memory clock taps on the real tile. The memory clock hook
and the post-tree SDC reload were run only in the flow's development, where they met hold at FF after repair.

.. image:: tile-placement-1.png
