RTL changes of the first full pass
==================================

Each change below was called for by a report or a failing check. The strip bench (all ten runs) passed after each.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 2689b9c
     - tse_log_merger: each record queue's take uses only its own select bit and head valid
     - strip placement 3a: -154.7 ps on the loop from a queue's filled flag through the OR of all eight heads and back
       to the queue. fetch_select is one-hot while a record is fetched, so the logic is the same.
   * - 2689b9c
     - tse_band, tse_band_stage, new tse_band_fields: the job and register-access fields go out on a register tree
       (one stage a side, a pair and a tile) instead of eight chains
     - strip placements 3c and 3e: four 157-bit buses side by side near the centre and queues drawn 345 um from the
       merger (-196 ps); with the tree, -37.3 ps and 1,570 fewer flops. Review rows S7 and S8 followed.
   * - c2d9aa3
     - tse_capture: record_last is reset
     - four-state check: the tile's rec_last was unknown after reset in all 1,204 samples. The RTL now passes; the
       routed tile (tile-route-1) predates the change.

   * - 84a6696
     - tse_tile_if: a register read loads the base table entry, the replay scale and the other registers' word in the
       access cycle and picks one into register_value in the next, so the response comes one cycle later
     - tile-signoff-1: -18.6 ps at SS from request_addr through the 128-entry table and the counter sum to
       register_value (4 of the 5 failing endpoints). The values are sampled in the same cycle as before.
   * - 84a6696
     - tse_band, tse_band_fields, tse_band_stage, tse_band_centre: the tiles' read data returns on the fields tree as
       an OR (a register a tile, a pair, a side and one at the centre), zeroed outside each tile's response at the
       tile end, instead of on eight 32-bit chains
     - strip-route-1 and strip-band-1: the band's global route does not converge at the centre. This takes the read
       data from 128 to 32 wires a side there and removes 544 flops. The latency is the same four cycles.

Not made: a register stage on the capture buffer's port address (tile-signoff-1, -17.4 ps at SS, one endpoint). The
capture schedule (the model's pre-release cycle counts) must not move, and 44 ps of that path was the gated capture
clock reaching the launching register later than the capture one. In the reshaped tile (tile-route-2) the path meets
setup, so no stage is needed.

RTL freeze
----------

The RTL is frozen at commit 84a6696, the last change above. Both levels were rebuilt from it (tile-route-2 and the
strip runs after it), both benches pass on it, and review rows S9 and S10 cover its two changes. From here an RTL
change needs a reason from a report, a review finding or a failing test, recorded in this file.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 9cfafdd
     - tse_spine, tse_reg_crossing, new tse_reset_sync_clocked: the clk_ahb logic takes rst_core_n and rst_ahb_n
       through synchronizers that assert and release on clk_ahb (u_core_reset_ahb_sync, u_ahb_reset_ahb_sync). The
       crossing's toggles are cleared by the core reset alone, and rst_ahb_n no longer reaches clk_core (the
       synchronizer u_ahb_reset_core is gone).
     - Issue 23 (AHB responses when rst_core_n falls close to a clk_ahb edge): the slave's state and output registers
       and the crossing's AHB half each sampled the asynchronous assertion of the core reset on their own, so a
       reset near an edge could give an ERROR without its first cycle, or a response for a transfer the slave never
       sampled. In the core half, the AHB reset's asynchronous copy could clear request_seen at one edge and armed
       at the next, which repeats the last access. The crossing check's entry for rst_core_n now lists only the
       reset synchronizers' flops, and the bench case core_reset_edge checks each response's shape.
   * - 6ddc235
     - tse_reg_crossing: the AHB half takes a request into its held registers at one clk_ahb edge and sends it (turns
       the request toggle) three edges later, only if rst_ahb_n was high, as its synchronizer shows it, at the take
       edge and at the edge after it. A request that the AHB reset catches in that time is dropped.
     - Issue 28 (a write cut by rst_ahb_n in its first data-phase cycle is done with the data that the master drives
       in reset): the slave's state takes rst_ahb_n at the first edge after its fall and the crossing's AHB half,
       through u_ahb_reset_ahb_sync, two edges later, so the crossing could take a request at an edge after the fall
       with HWDATA driven in reset, or the stale address of an earlier access, and send it to the core side.
