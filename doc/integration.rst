Khujand-TSE integration notes
=============================

The strip is handed to chip integration as one hardened block, tse_strip, that holds eight copies of the hardened
tile, tse_tile. This note gives what the chip needs from its neighbours and what the hand-off views are.

Views
-----

``make signoff`` rebuilds every level from a clean checkout and writes, for each level, the GDS, the LEF abstract,
Liberty for the slow, typical and fast corners (each written in an OpenROAD session of its own, from an SDC without a
driving cell), the final netlist, SPEF and the SDC of each mode, into build/flow/tile/views and build/flow/strip/views. Both
levels' views exist (runs tile-route-2 and strip-route-2); the strip's is not signed off. The kit set-up script (flow/platform/setup.sh) makes
the run-time copy of the ASAP7 platform that every level is built with, without the withdrawn 256 x 64 SRAM.

Clocks and resets
-----------------

- clk_core is one eighth of the LPDDR5X rate and is shared with the LPDDR5X controller, so the log port is synchronous
  to it. Its root is at the centre of the strip's south edge.
- clk_ahb is the AHB fabric clock, asynchronous to clk_core. It enters at the north edge in the channel between tiles 3
  and 4, with the AHB port.
- rst_core_n may be asserted and released at any time. The LPDDR5X controller's log input must share rst_core_n, since
  a core reset drops a record that was half sent; every record starts with a header beat carrying the marker
  0x54534531 and the record's length, so a reader of the log can find each record's start.
- rst_ahb_n must be released synchronously to clk_ahb, as AMBA requires of HRESETn, and must also hold the AHB master.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the strip
   * - ahb_*
     - clk_ahb
     - 1.0 ns input and output
   * - log_*
     - clk_core
     - 420 ps input and output
   * - scan_*, scan_en, test_mode
     - tester, 100 MHz in shift
     - a third of the period

Budgets count from the mean clock arrival at the strip's port registers.

Floorplan and power
-------------------

The strip's outline is about 8:1, its height following from the tiles' area. AHB pins are on M7 at the north edge,
log, clock, reset and scan pins on the south edge of the spine band, the log port at the centre. Supply pins are on M9.
The strip's static IR drop limit is 1.4% of each rail, the tile's 0.6%, so that the two together stay within the
requirement's 2%.

Memory change
-------------

The memory release withdrew the 256 x 64 single-port SRAM. The earlier design used three of them a tile: two for the
capture buffer and one for the occurrence table. Each is replaced by tse_sram_256x64, which holds two fakeram7_128x64
banks: address bit 7 selects the bank, only the selected bank's chip enable is raised, and the read data is muxed by
the registered bank bit, so a read still takes one cycle.

- Macros a tile: 10 fakeregfile_32x46, 1 fakeregfile_128x64, 1 fakeregfile_64x64 and 6 fakeram7_128x64, 18 in all and
  144 in the strip. No fakeram_256x64 remains, and the kit set-up script removes it from the platform copy, so a
  netlist that instantiates it fails the build (make -f flow/flow.mk flow-platform-check).
- Cycle counts are unchanged: capture (101 cycles from the frame end to the header write), table update (3 cycles from
  the read to the write) and replay (the frames' cycles plus 105) equal the reference model's figures for the
  organisation before the release, and the testbench holds the RTL to them.
- The six 128 x 64 SRAMs need more edge than the three 256 x 64s did. They stand in two columns of three on the tile's
  east side, pins facing a shared channel that holds the capture and table logic.
- The table lookup keeps the SRAM read, the bank select and the 24-bit tag compare in one cycle. The bank select adds
  one 2:1 mux of 64 bits behind the SRAM's clock-to-output.
- SRAM power for IR analysis: 1.1 mW for each 128 x 64 single-port at 1.067 GHz, 6.6 mW a tile for the six.
