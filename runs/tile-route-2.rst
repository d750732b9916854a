Tile route 2: the reshaped tile with the two-stage register read, to GDS and a whole sign-off run
=================================================================================================

The tile of commit 84a6696 was built from synthesis to GDS and views on eight threads (``make -f flow/flow.mk
tile-views FLOW_CORES=8``, 1 h 38 min to the final database), then given a whole ``signoff run signoff/tile.toml -j 4
--record`` (50 minutes). Three things changed from tile-route-1: the register read has its second stage (review row
S10), the band is 27 um, so the tile is 187.92 x 164.70 um instead of 181.87 x 169.56 um to keep the strip at 8 to 1,
and the M5 core straps stand 2.7 um apart instead of 5.4. Repair also keeps slew and load 20% under their limits.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-1 / tile-signoff-1
     - tile-route-2
   * - Cells at synthesis
     - 80,203
     - 80,883
   * - WNS after the tree's repair (flow, SS)
     - -51.4 ps
     - +0.5 ps
   * - Hold buffers at the tree
     - 7,777
     - 6,123
   * - Global route overflow, DRC after detailed route
     - 0, 0
     - 0, 0 (54 min)
   * - Setup slack, signoff, func SS
     - -18.6 ps (5 endpoints)
     - +10.0 ps
   * - Hold slack, signoff, FF
     - +4.7 ps
     - +8.2 ps
   * - Slew over 320 ps
     - 15 pins at SS, 39 at FF, up to 36 ps
     - 3 pins at FF, 0.1 ps
   * - Static IR drop VDD, VSS (share 0.6%)
     - 1.03%, 0.98%
     - 0.90%, 1.07%
   * - Standard cells at the end, area
     - 87,435
     - 91,527, 12,961 um2 (55% of the core with macros)

The verdict line::

    SIGNOFF FAIL tile (not signed off): 24 passed; failed: slack; open: ir, electrical; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    figures: bench_mframes_per_s=4.4091 synth_cells=80883 die_area_um2=30950 core_area_um2=30193 cell_area_um2=12829
    wire_length_um=4.8218e+05 power_mw=128.28 period_ns=0.9372 setup_slack_ns=0.009983 hold_slack_ns=0.008249

Slack failed only because its pending row for the old setup miss no longer matched anything, and the row is gone. The
setup paths that missed in tile-signoff-1 (request_addr to register_value, and the capture port's write data) now pass.
Slew misses by 0.1 ps on three pins at FF. IR drop is still over the tile's share: the denser M5 straps helped VDD but
not VSS, and the worst points are now register files (u_dec.u_post.g_bank[2] on VSS, u_dec.u_v2c.g_bank[4] on VDD),
whose M4 supply bars the macro grid's M5 straps feed. Both stay in signoff/pending.

On this database the scan shift check passes (8 chains of 1,722 to 1,723 flops) and the four-state check passes on its
synthesized netlist (rec_valid and rec_last known in all 1,205 samples), which closes the four-state row. Timing rests
on the memories' typical-only views with a 10% derate, so its figures are estimates.
