Khujand-TSE memory change
=========================

The memory release withdrew the 256 x 64 single-port SRAM (fakeram_256x64). The tile was planned with three of them:
two for the capture buffer and one for the occurrence table. Each is now tse_sram_256x64, a wrapper that holds two
fakeram7_128x64 banks and keeps the 256 x 64 port, so the capture and table logic is unchanged.

- Address bit 7 selects the bank. Only the selected bank's chip enable is raised, and both banks get bits 6:0, the
  write enable and the write data.
- The read data is muxed by the bank bit, which is registered on every read, so a read still takes one cycle and the
  data holds between reads as a macro's does.
- The capture buffer is u_cap.u_capbuf_lo (words 0 to 255) and u_cap.u_capbuf_hi (words 256 to 511), chosen by word
  address bit 8, for 25 slots of 20 words. The table is u_table.u_memory, 256 entries.
- The kit ships no model for fakeram7_128x64, so sim/ holds our own, with a one-cycle read and the old data returned
  when the address being written is read.

.. list-table::
   :header-rows: 1

   * - A tile
     - Before the release
     - Now
   * - capture buffer
     - 2 x fakeram_256x64
     - 2 x tse_sram_256x64, 4 x fakeram7_128x64
   * - occurrence table
     - 1 x fakeram_256x64
     - 1 x tse_sram_256x64, 2 x fakeram7_128x64
   * - macros a tile (strip)
     - 15 (120)
     - 18 (144)

The kit set-up script removes the 256 x 64 from the platform copy that every level is built with, so a netlist that
still names it fails the build (integration notes, kit set-up script).

Floorplan
---------

The six banks (16.72 x 21.60 um each) stand in two columns of three on the tile's east side, rows at y = 13.10, 35.76
and 58.46 um. Their pins are all on one vertical edge (M4), so the west column (x 141.40 to 158.12 um) is mirrored (MY)
and the east column (x 170.12 to 186.84 um) is not (R0): both face a 12.0 um channel that holds the capture and table
logic. The table's two banks are the lowest of the west column, nearest the tile's south edge. Six pin edges of 21.6 um
(129.6 um) replace three of 42.0 um (126.0 um). Places are from the hand-off of tile-vt-1.

Timing
------

The table lookup keeps the SRAM read, the bank select and the 24-bit tag compare in one cycle. Its worst path at SS, in
the tile's final database (the hand-off of tile-vt-1) with the functional constraints, runs from
u_table.u_memory.u_bank0 to the table's write-data register (port_wdata[37]), which takes the updated entry:

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - clock at the bank
     - 274.7
   * - clock to output (typical view with the 10% derate)
     - 239.8
   * - bank select (AND2, AO21)
     - 73.3
   * - tag compare and entry update (12 cells)
     - 495.3
   * - arrival
     - 1,083.1
   * - slack after 28 ps of uncertainty and 25 ps of setup
     - +105.5

The capture buffer's banks have at least +176.4 ps (tile-vt-1). Both figures rest on the memories' typical-only views
and are estimates.

Area
----

Per tile, the macros take 2,166.9 um2 (6 x 16.72 x 21.60) where the three 256 x 64s would have taken 2,106.7 um2
(3 x 16.72 x 42.00, from the kit's LEF): 60.2 um2 more a tile, 0.2% of the tile's 30,950 um2, and 481.5 um2 for the
strip. The wrappers add three 64-bit read muxes and three flops, which are not counted apart. The areas are from the
hand-off of tile-vt-1.

Power and IR drop
-----------------

The specification counts 1.1 mW for each 128 x 64 single-port at 1.067 GHz, so the six banks take 6.6 mW of the tile's
18.4 mW of memories and 52.8 mW in the strip. It gives no figure for the withdrawn 256 x 64, so there is no figure from
before the release to set beside it.

In the tile's whole sign-off run tile-signoff-4 (on tile-vt-1), the worst static drop at a bank is 1.13 mV (0.16%) on
each rail, at u_table.u_memory.u_bank0 and u_cap.u_capbuf_hi.u_bank1. The tile's worst points are at the register
files (0.62% on VDD and 0.73% on VSS), not at the banks. These figures rest on the fixed macro powers and are
estimates.

Cycle counts
------------

The reference model gives the cycle counts of the organisation before the release, and the bench holds the RTL to them
on every tile that captures or replays. It stops at the first count that differs, so a pass means the counts are equal.

.. list-table::
   :header-rows: 1

   * - Count
     - Model, before the release
     - RTL
     - Bench runs
   * - capture (CAPTURE_CYCLES)
     - 101
     - 101
     - every run that captures: workload, capture, short, replay, noise, backpressure, ahb_reset and core_reset
   * - table update (TABLE_CYCLES)
     - 3
     - 3
     - the same; capture also fills, hits and collides
   * - replay (REPLAY_CYCLES)
     - frame cycles + 105
     - as the model, for example 953, 1,289 and 1,625 (two scales at limits 1 to 3), and 25,537 and 31,081 (16 scales
       at limit 10)
     - short, replay, noise

The bench check passed on the present RTL in both sign-off runs of release run 4, the tile's with eleven runs and the
strip's with twelve.

The place, timing and area figures of this note come from ``make handoff-memory`` on tile-vt-1, which runs
scripts/memory_figures.tcl on the tile's final database, and the drops from scripts/memory_ir.py on the IR reports of
tile-signoff-4.
