Tile sign-off 1: the first whole run on the routed tile
=======================================================

``signoff run signoff/tile.toml -j 6 --record`` on the routed tile of tile-route-1 (commit e91be16 for the
configuration), 32 minutes on six threads. A first run (26 minutes, configuration of 0d6e8e4) failed structure on the
tile's unread test_mode, which is now listed under [[allow]] with its reason; otherwise both runs gave the same items.
The run's figures are recorded in runs/signoff.csv.

::

    SIGNOFF FAIL tile (not signed off): 24 passed; failed: ir, slack, electrical; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    figures: bench_mframes_per_s=4.4091 synth_cells=80203 die_area_um2=30838 core_area_um2=30084 cell_area_um2=12817
    wire_length_um=4.9062e+05 power_mw=128.24 period_ns=0.9372 setup_slack_ns=-0.018564 hold_slack_ns=0.004682

Passed: lock, placement, size, structure, design, equiv, grid, parasitics, corners, lvs, crossings, routing, bench,
power, coverage, macros, exceptions, constrained, clocks, sdc, gatesim, drc, rtl and mutants. Timing figures rest on
the memories' typical-only views with a 10% derate, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack
     - Hold slack
   * - func SS
     - -18.6 ps
     - 31.6 ps
   * - func TT
     - 217.3 ps
     - 18.9 ps
   * - func FF
     - 337.8 ps
     - 4.7 ps
   * - shift SS, TT, FF
     - 6,238 to 6,410 ps
     - 31.6, 18.9 and 4.7 ps

Clock figures: latency 300 ps, skew 75 ps, port skew 22 ps, clock slew 42 ps at typical.

The misses, each now in signoff/pending:

::

    FAIL  slack        fail setup/func/SS: -0.018564 ns (at least 0), u_if.request_addr[5]$_DFFE_PP_/QN to
                       u_if.register_value[3]$_DFFE_PP_/D; 5 of 28597 endpoints miss, by 0.05544 ns in all
    FAIL  electrical   fail slew/func/SS: 15 pins over; worst _127066_/A2 0.3312 ns (at most 0.32)
                       fail slew/func/FF: 39 pins over; worst _127066_/A2 0.3557 ns (at most 0.32)
    FAIL  ir           fail drop/VSS: 0.98214 % (at most 0.6), 6.88 mV at u_dec.u_v2c.g_bank[3].u_rf.u_macro
                       fail drop/VDD: 1.0289 % (at most 0.6), 7.2 mV at memory_clock_8 (9.612, 114.21)

- Setup: the tile interface's register read (address register to the read-data register) and the capture buffer's
  port address after the capture decision (the flow's own worst path) each need a register stage in the RTL.
- Slew: 15 pins at SS and 39 at FF end up to 36 ps over the 320 ps limit, on nets that repair left at the limit
  before routing. An ECO repair on the routed database is the fix.
- IR drop: the tile's share is 0.6% a rail. The M1 and M2 rails reach the M5 straps only every 5.4 um, so the next
  tile build needs denser M5 straps. The drop is static, at the workload's power, fed from the tile's M6 pins.

Hold at FF is met with 4.7 ps, within the 15 ps margin that the flow repaired to, so flat timing across the levels
(4 to 6 ps worse inside a block) may show hold misses in the tile; it has not been run.
