Khujand-TSE integration notes
=============================

The strip is handed to chip integration as one hardened block, tse_strip, of 1,550.0 x 193.9 um. It holds eight
copies of the hardened tile, tse_tile (187.92 x 164.70 um), in a row above a 27 um spine band. Signals use M2 to M7
inside the strip, and M8 and M9 carry its supply mesh, with the supply pins on M9. The AHB-Lite register port enters
on the north edge with clk_ahb and rst_ahb_n. The log port, clk_core, rst_core_n and the scan ports are on the south
edge.

Sign-off state
--------------

The tile is signed off. Its final database is tile-vt-1, the threshold-voltage swap round of tile-route-3, and its
whole sign-off run gives SIGNOFF PASS tile (tile-signoff-5, and again with 29 checks in release run 4).

The strip is not signed off on its present RTL. That RTL changed after the freeze for two defects of the AHB port (run
record of the RTL changes). The clk_ahb logic now takes both resets through synchronizers that assert and release on
clk_ahb, and the register crossing sends a request to the core side three clk_ahb edges after taking it, only if
rst_ahb_n was high at the take edge and at the edge after it. The tile's RTL did not change.

The only signed-off strip is strip-route-6's final variant lrvt. Its whole sign-off run (strip-signoff-6, commit
4dd0221) gives SIGNOFF PASS strip, 29 checks, DRC on 624 drawn windows of 3,120 and LVS among them, and flat timing
over both levels passes on it in func and shift at SS and FF (flat-lrvt2). It was built from the RTL before both
changes, so it still has both defects. Its figures in these notes show what the flow reached on that RTL, not the
present strip.

Release run 4 laid the strip out on the present RTL. Its sign-off run failed one check, electrical (one slew pin at
323.1 ps against 320 ps at SS), a slew swap for it was run by hand, and the build folder was then lost with a change
of machine (run record release-run-4). Release run 5, one ``make signoff`` from a clean checkout,
was started on 2026-12-27 and is in progress.

Hand-off views
--------------

``make handoff`` (flow/handoff.mk) writes the views into build/handoff/ from the final databases and views that the
flow left in build/flow/tile and build/flow/strip. It runs the flow only where one of them is missing. The target fails
if any file is missing or empty, and it writes manifest.txt, which gives each file's source database, corner and
checksum, and the commit of the checkout (marked dirty if the tree had changes). HANDOFF_TILE_RUN and
HANDOFF_STRIP_RUN name the runs in the manifest. With ``-j2`` it takes about 4 minutes, each OpenROAD session on two
threads.

The views described here are the hand-off of tile-vt-1 (build/flow/tile/results/asap7/tile/vt) and strip-route-6
(build/flow/strip/results/asap7/strip/lrvt), written at commit 4dd0221 (``make handoff HANDOFF_TILE_RUN=tile-vt-1
HANDOFF_STRIP_RUN=strip-route-6``, after ``make -f flow/flow.mk strip-views``). The strip was routed with the tile's
final abstract. The strip's views are therefore of the RTL before the AHB port's changes. The hand-off of a
signed-off strip of the present RTL does not exist yet.

.. list-table::
   :header-rows: 1

   * - File (LEVEL is tile or strip)
     - Contents
   * - tse_LEVEL.gds
     - the final GDS. The strip's holds the tile's GDS, merged by the flow, which the target compares with the tile's
       own GDS cell by cell
   * - tse_LEVEL.lef
     - abstract of the final database
   * - tse_LEVEL_slow.lib, _typical.lib, _fast.lib
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written in an OpenROAD
       session with that corner alone, from constraints without a driving cell
   * - tse_LEVEL.v
     - final netlist, without the physical-only cells (fill, taps)
   * - tse_LEVEL.spef
     - parasitics extracted from the final database with the kit's rules
   * - tse_LEVEL_func.sdc, tse_LEVEL_shift.sdc
     - the constraints of each mode as OpenROAD writes them on the final database, with all three corners loaded
   * - constraints/
     - the committed SDC of each mode and the SDC that it sources, to be read from build/handoff
   * - platform/setup.sh
     - the kit set-up script
   * - manifest.txt
     - source, corner and checksum of every file, and the commit

Some points need care:

- The ASAP7 rules hold one extraction model, so each level has one SPEF, and SS, TT and FF read the same parasitics.
  Only the cell and macro views differ between corners.
- The kit has no layout for its fake memories (fakeregfile_32x46, fakeregfile_64x64, fakeregfile_128x64 and
  fakeram7_128x64). Both GDS files hold them as empty cells under the kit's names, and the kit's LEF abstracts are
  their only physical view. Chip-level DRC and LVS must take them as black boxes, as the tile's own sign-off does.
- The committed SDC files take the register nearest the mean clock arrival as the reference of every port delay,
  through procedures of the installed sign-off tool. The written tse_LEVEL_MODE.sdc files hold the result (a
  -reference_pin on each port delay) and source nothing, so they are the ones to use outside this machine. Read with
  tse_strip.v, tse_strip.spef and the SS views, tse_strip_func.sdc gave sign-off's own figures for strip-route-2
  (setup -101.7 ps and hold -43.4 ps at SS). It has not been compared with sign-off on a later strip.
- The strip's GDS holds the shapes of the standard cells that the tile uses twice, once from the kit and once from the
  tile's GDS (20,969 repeated shapes on strip-route-2). The copies are exact, so they change no geometry.
- GDS, netlists and SPEF are build results and are never committed.

``make handoff-fails`` shows the GDS comparison refusing a strip GDS whose tile cell is empty.

Pins
----

Positions are from the hand-off of strip-route-6, measured with ``make handoff-pins`` and read from its LEF
abstract, which holds every pin's shape. x counts from the strip's west edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - x (um)
   * - ahb_hsel, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hready, ahb_haddr, ahb_hwdata, rst_ahb_n, clk_ahb,
       ahb_hreadyout, ahb_hresp, ahb_hrdata (93 pins, in that order from the west)
     - north
     - M3, M5 and M7, every other track
     - 772.48 to 777.50, in the channel between tiles 3 and 4 (771.98 to 778.03)
   * - log_data[127:64], log_valid, scan_in and scan_out 64 and 65, rst_core_n, scan_en
     - south
     - M5
     - 730.32 to 774.22
   * - clk_core
     - south
     - M5
     - 775.01
   * - test_mode, scan_in and scan_out 66 and 67, log_ready, log_data[63:0]
     - south
     - M5
     - 775.82 to 819.72
   * - scan_in and scan_out 8k to 8k + 7 (tile k)
     - south
     - M5
     - a 30 um row below tile k: 81.1, 275.1, 469.1, 643.5, 876.5, 1,051.0, 1,244.9 and 1,438.9 to 30 um beyond.
       Tiles 3 and 4 have theirs moved clear of the centre's pins
   * - VDD, VSS
     - top face
     - M9
     - 72 straps of each, 1.6 um wide, running the full height (y 1.07 to 191.71). VDD straps start at 7.81 and VSS
       straps at 10.41, each rail every 21.55 um

Signal pins are 0.384 um deep and half a track wide. Inside the strip the AHB wires run south in the channel between
tiles 3 and 4 into the band.

Power and IR drop
-----------------

The strip draws 1,052 mW in the workload run at the typical corner (strip-signoff-6, sign-off power), 1.5 A on each
rail at 0.7 V. Of that, 1,027 mW is the eight tiles (128.3 mW each in tile-signoff-4) and 25 mW the spine. The
memories count at the specification's fixed figures (18.4 mW a tile), so these powers and the drops below are
estimates. The figures are power_mw and ir_drop_pct in the report.json of each sign-off run (build/signoff/tile for
tile-signoff-4, build/signoff/strip for strip-signoff-6).

The specification's static IR drop of 2% a rail (14 mV) is shared by the tile (1.0%) and the strip (1.0%), and is
counted from the strip's M9 pins, which the strip's own analysis takes as ideal sources. Everything above the pins is
the chip's: the drop in the chip's grid and bumps adds to the strip's, so the chip keeps for itself what its own budget
at the cells allows minus the strip's 2%.

- The chip's grid must land on every one of the 72 VDD and 72 VSS straps, with V9 cuts from the Pad layer spread
  along each strap. The strip's figures assume all 144 straps fed. A strap fed at one end only adds a drop that the
  strip's analysis does not see.
- About 21 mA flows through each strap on average (1.5 A over 72 straps a rail).
- The straps are those of strip-route-6. The release's LEF is the reference.

Each level keeps to its share. The tile's worst drop is 0.62% on VDD and 0.73% on VSS (tile-signoff-4), both at the
register files, and the strip's own is 0.63% on VDD and 0.56% on VSS (strip-signoff-6). The worst points of the two
levels added give 1.25% on VDD and 1.29% on VSS (check-targets on tile-vt-1 and strip-route-6 lrvt). The chip can
count on the strip's 2% a rail.

Clocks
------

clk_core is one eighth of the LPDDR5X rate and is shared with the LPDDR5X controller, so the log port is synchronous to
it. It enters at the centre of the south edge, and a trunk in the band taps each tile's clock pin and the band's
registers. clk_ahb is asynchronous to clk_core and clocks only the AHB slave, the AHB half of the register crossing
and their reset synchronizers, at the centre of the band. Every crossing between the two clocks is inside the strip.

The insertion delay from the strip's clock pin was measured on the strip's final database with one corner loaded a
session and the clocks propagated (the hand-off of strip-route-6, ``make handoff-clocks``, which runs
scripts/clock_insertion.tcl). Each figure is midway between the early and late arrival of the rising edge. A tile
register's arrival is its tile pin's arrival plus the register's own arrival inside the tile, which the tile's views
give for each corner (tse_tile_CORNER.insertion of tile-vt-1, a mean of 289.0 ps at SS, 227.0 ps at TT and 191.7 ps at
FF, taken here without its 5% late derate).

.. list-table::
   :header-rows: 1

   * - Arrival (ps)
     - SS
     - TT
     - FF
   * - clk_core, spine registers (9,146): least, mean, most
     - 849.7, 877.4, 911.0
     - 687.7, 709.7, 735.8
     - 583.8, 610.6, 632.8
   * - clk_core, log port registers (134): mean
     - 867.2
     - 707.9
     - 613.2
   * - clk_core, tile clock pins: least, most
     - 577.9, 595.7
     - 470.0, 484.4
     - 405.0, 421.7
   * - clk_core, tile registers (110,216): least, mean, most
     - 831.6, 862.5, 889.7
     - 669.5, 694.4, 720.0
     - 571.5, 595.0, 623.7
   * - clk_ahb, registers (115): mean
     - 198.7
     - 160.9
     - 139.2

The log port's registers sit within 10.2 ps of the spine's mean arrival at every corner (10.2 ps ahead at SS, 2.6 ps
behind at FF), and sign-off's port skew check passes (strip-signoff-6, clocks group). The LPDDR5X controller's end of
the log port should be balanced to the mean clk_core arrival of the spine's registers in this table, since the log
port's budgets count from it at the strip.

Timed flat over both levels, the clk_core registers spread over 82.7 ps at SS and 65.8 ps at FF (flat-lrvt2), against
the specification's 100 ps of skew. On release run 4's strip of the present RTL they spread over 87.7 ps at SS and
98.1 ps at FF. Flat timing takes the log port's reference register from the mean over the registers of both levels,
so it reads the paths from log_ready about 17 ps worse at FF than the strip's own timing does (run record
strip-route-6). Those paths still meet hold in flat timing (flat-lrvt2: +0.6 ps in func and +1.3 ps in shift, at
FF).

Port budgets
------------

Budgets are the time outside the strip, counted from the mean clock arrival at the strip's registers (the table
above), with 5 fF on every output and a BUFx4_ASAP7_75t_L driving every input. Minimum delays are zero: the strip
takes inputs that change right at the mean clock arrival, and a receiver outside may need no hold time beyond it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func
     - shift
   * - ahb_* inputs and outputs
     - clk_ahb
     - 1.0 ns
     - a third of the period (3.33 ns)
   * - log_valid, log_data, log_ready
     - clk_core
     - 420 ps
     - 3.33 ns
   * - scan_in, scan_out 0 to 66, scan_en, test_mode
     - clk_core
     - a third of the period (312 ps); scan_en and test_mode are held at 0
     - 3.33 ns; scan_en and test_mode are held at 1
   * - scan_in, scan_out 67
     - clk_ahb
     - a third of the period (833 ps)
     - 3.33 ns
   * - rst_ahb_n
     - clk_ahb
     - 1.0 ns, for assertion and release
     - 3.33 ns
   * - rst_core_n
     - none
     - asynchronous: bounded to one clk_core period from the clock's source, no hold check
     - as func, with the 10 ns period

In shift mode both clocks come from the tester at 10 ns (100 MHz).

Resets
------

Both resets are active low. rst_core_n is synchronized into both clock domains inside the strip, and rst_ahb_n into
clk_ahb alone. What each reset does at the ports is given in the interface note (section Resets). The chip must:

- release rst_ahb_n synchronously to clk_ahb and hold the AHB master with the same signal, as AMBA requires of
  HRESETn;
- hold rst_core_n low for at least two clk_ahb periods, so that the clk_ahb side sees every core reset;
- keep clk_ahb running while either reset is low, because the clk_ahb logic takes both resets through synchronizers
  on its own clock, and have clk_core running when either reset is released, with a period no longer than
  clk_ahb's;
- reset the LPDDR5X controller's log input with rst_core_n. A core reset drops a record that was half sent, and the
  first beat after it is a header, so a reader of the log finds each record's start by its marker.

Scan
----

The strip has 68 chains. scan_in and scan_out bits 8k to 8k + 7 serve tile k, and bits 64 to 67 the spine. Chain 67
holds the clk_ahb flops and is shifted by clk_ahb, every other chain by clk_core. ASAP7's scan flop (SDFHx1) has only
QN, so a chain with an odd number of flops gives its data back inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Data at scan_out
   * - 8k to 8k + 6 (56 chains)
     - 1,722
     - as shifted in
   * - 8k + 7 (8 chains)
     - 1,723
     - inverted
   * - 64, 65, 66
     - 3,046
     - as shifted in
   * - 67
     - 107
     - inverted

Figures are from the scan shift simulation through every chain of strip-route-6 with the tiles' netlist of
tile-vt-1 (``make scan-shift-strip``, SCAN SHIFT PASS on 68 chains), which agrees with the flow's chain reports. A full
load takes 3,046 shift cycles, 30.5 us at 100 MHz. On the present RTL chain 67 holds 110 flops (release run 4), and
its polarity there was not recorded. The reset synchronizers, the AHB slave's two asynchronously reset output flops
and the register crossing's synchronizers are outside the chains.

Kit set-up script
-----------------

The memory release withdrew the 256 x 64 SRAM, and every level is built with a run-time copy of the ASAP7 platform
that no longer holds it. flow/platform/setup.sh makes that copy, and the flow calls it (``make -f flow/flow.mk
flow-platform``) before synthesis.

- Its output goes to the folder given as its argument, build/platform/asap7 in the flow. Unchanged files are symbolic
  links into the installed kit ($FLOW_HOME/platforms/asap7), and the copy replaces the old one only when it is whole.
- It removes every file named after fakeram_256x64: lef/fakeram_256x64.lef, lib/NLDM/fakeram_256x64.lib and
  verilog/fakeram_256x64.v, and stops if any LEF, Liberty, GDS or Verilog file left still names the macro.
- It also appends to the kit's DONT_USE_CELLS (the flops without a scan twin) instead of replacing the design's list,
  and gives M8 and M9 the resistance that the kit leaves out, which the IR analysis of the strip's mesh needs.

A netlist that still instantiates fakeram_256x64 fails at the end of synthesis, when the flow loads it into OpenROAD:
synthesis keeps the unknown module as a black box, and the load stops with ``[ERROR ORD-2013] instance u_sram LEF master
fakeram_256x64 not found``. ``make -f flow/flow.mk flow-platform-check`` shows this. It builds a small netlist with
one fakeram_256x64 (tests/cases/withdrawn_macro.v) on the run-time copy, which must fail with that error, and then on
the installed kit, which must build it, so the failure comes from the removal alone. CI runs it on every landing.

The memory-change note describes the memories that replaced the 256 x 64.

Open items
----------

- The strip's hand-off must be written again from a signed-off strip of the present RTL. The changes did not touch
  the strip's ports.
- Margins are thin on the last signed-off databases: the strip's setup at SS +4.2 ps and hold at FF +1.9 ps
  (strip-signoff-6), flat hold at FF +0.6 ps in func and +1.3 ps in shift (flat-lrvt2). On release run 4's strip,
  flat hold at FF was +0.5 ps and the clk_core spread at FF 98.1 ps against 100 ps.
- The strip's DRC (strip-signoff-6) ran on 624 of the die's 3,120 windows, drawn by the tool, and passed there. The
  other windows were not checked.
- These views are not a release. A release needs a ``make signoff`` from a clean checkout that signs off both levels,
  followed by ``signoff run --release``, and it has not been made.
