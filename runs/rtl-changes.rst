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

Still called for and not made: a register stage on the tile interface's register read and on the capture buffer's
port address (tile-signoff-1, -18.6 ps at SS). The capture schedule (the model's pre-release cycle counts) must not
move, so the capture path needs the stage where the schedule has slack. The RTL is not frozen.
