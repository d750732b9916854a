Strip route 2: the first routed strip, its GDS and whole sign-off run
====================================================================

The strip of commit 659101a (frozen RTL of 84a6696, band stages of 616a499) was built on the views of tile-route-2
from synthesis to the final database and views (``make -f flow/flow.mk strip-views``; placement and the tree on five
threads as run s3d, global and detailed routing on twelve). Then came a whole ``signoff run signoff/strip.toml -j 8
--record`` and the project's flat timing.

.. image:: strip-route-2.png

Figures from the flow (ORFS reports, SS unless stated):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Floorplan
     - 1,550.0 x 193.9 um, 8.00 to 1, tiles at a pitch of 193.97 um, band 27 um
   * - Placement
     - 4,422 band flops in 38 blocks held for global placement, then released
   * - Clock tree and balance
     - nine chains trimmed to 720 to 750 ps against the tiles' 735 ps at SS; 4,170 hold buffers; WNS +23.1 ps and
       hold +14.8 ps on placement estimates; 38,032 cells
   * - Global route
     - overflow 277 (M2 137, M4 113, M6 25), 3 minutes; no repair after it (see below)
   * - Detailed route
     - violations by iteration 17,043, 1,744, 970, 22, 1, 1, 0; 31 minutes on twelve threads
   * - Final
     - 41,176 standard cells, 6,098 um2; setup -101.7 ps (25 endpoints), 944 hold misses at FF

Global routing needed two changes to run at all with a small overflow left. ORFS's incremental reroutes after the
repairs do not pass GLOBAL_ROUTE_ARGS, so with overflow each one ran its congestion iterations again (over 30 minutes
without an end), and the last one, after power recovery, stopped the stage (GRT-0116) and dropped the routes, as did
antenna repair (EST-0005). The strip now skips the repairs after global routing and the antenna repair there, and its
PRE_GLOBAL_ROUTE hook passes over the empty incremental pair (flow/strip/global_route.tcl). Detailed routing cleared
the overflow.

The sign-off verdict::

    SIGNOFF FAIL strip (not signed off): 20 passed; failed: structure, crossings, ir, drc, lvs, slack, clocks,
    electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_mframes_per_s=4.4091 synth_cells=29221 die_area_um2=3.0049e+05 core_area_um2=2.9464e+05
    cell_area_um2=6006.6 wire_length_um=8.8109e+05 power_mw=1050 period_ns=0.9372 setup_slack_ns=-0.1017
    hold_slack_ns=-0.10567

Its misses, each in signoff/pending with its cause:

- slack: setup -101.7 ps at SS on the log merger's fetch select into its word buffer (68 endpoints), which met by
  23 ps after the tree on estimates. Hold misses at every corner (-43 ps SS, -68 ps TT, -106 ps FF) and log_data
  output hold at FF (-30 ps). The hold and port-skew misses share one cause: the delay chains were trimmed at SS on
  placement estimates, and the centre's chain of 20 BUFx2 speeds up at FF more than the trunk's long wires, so the
  centre's registers are clocked 63 to 82 ps ahead of the rest at TT and FF. The chains need balancing at every
  corner, and hold repair on the routed strip.
- electrical: 53 pins at SS over the 320 ps slew limit, up to 687 ps, on nets of the centre's logic lengthened by
  detailed routing and not repaired after global routing.
- ir: 5.8% on each rail against the strip's 1.4%, worst in tile 0, static with the 72 M9 pin shapes as sources. The
  strip's M7 straps and the M8/M9 mesh are too thin for eight tiles of 128 mW each.
- lvs and drc: the strip's GDS had the tile as an empty cell (GDS_ALLOW_EMPTY), so both found tse_tile not drawn as
  in its library. DRC's other items pass (the deck ran on 624 of 3,120 windows). The configuration now merges the
  tile's GDS (ADDITIONAL_GDS) and leaves only the fake memories empty. On the GDS merged that way,
  ``signoff run signoff/strip.toml --only lvs`` passes every item (699 s, build/signoff/strip-lvs-2); DRC on it was
  stopped at a 22-minute limit without a result, so it stays open.
- levels: the tile's own whole run is not signed off (tile-route-2).

Passed: lock, size, placement, design, grid, equiv, parasitics, corners, bench, macros, exceptions, constrained, sdc,
power, coverage, routing, gatesim, rtl, mutants and goals. Timing rests on the tile's views and the memories'
typical-only views, so its figures are estimates.

The targets check (``make check-targets``) passes utilization (51.9%), outline (8.00 to 1), channels (6.05 um) and
the SLVT shares (tile 5.3%, strip 1.8%), and fails IR drop over both levels: 6.68% on VDD and 6.88% on VSS against
2% a rail.
- crossings and structure: the register crossing's schemes and the unread HTRANS[0] were not listed. With them now
  in signoff/strip.toml, ``signoff run signoff/strip.toml --only structure,crossings`` passes every item on the same
  netlist (8 of 8 each, apart from the two pending rows it then asked to remove, which are gone).

Flat timing across both levels (``make flat-timing FLAT_JOBS=2``, the strip's netlist with the tile's under each
u_tile_k, SPEF per instance): FLAT TIMING FAIL in all four sessions.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
     - clk_core skew (limit 100 ps)
   * - func SS
     - -101.7 ps
     - -43.8 ps
     - 194.4 ps
   * - func FF
     - +48.2 ps
     - -104.4 ps
     - 231.5 ps
   * - shift SS
     - +5,785.9 ps
     - -43.8 ps
     - 194.4 ps
   * - shift FF
     - +6,085.5 ps
     - -104.4 ps
     - 231.5 ps

At SS the tile's 110,216 registers span 734.7 to 860.5 ps, and the spine's 9,146 span 666.1 to 857.9 ps, the
earliest being the log port's registers on the centre's chain. At FF the spine's earliest is 390.9 ps against the
tiles' 517.8. Every figure agrees with the strip's own sign-off run within a few ps, so the tile's views hold at the
boundary; the misses are the strip's clock balance.

Scan shift through every chain of the routed strip (``make scan-shift-strip`` with the final databases) passes: 68
chains, 0 to 63 of 1,722 to 1,723 flops through the tiles, 64 to 66 of 3,046 in the spine and chain 67 of 107 clk_ahb
flops. The four-state check passes on the strip's RTL and synthesized netlist (ahb_hreadyout and ahb_hresp known in
all 590 samples, and high with OKAY in all 21 samples during rst_ahb_n).
