Strip route 3: the strip with the new clock balance, mesh and layer reserve, routed
===================================================================================

The strip of commit 2dbc562 (frozen RTL of 84a6696) was built from synthesis to the final database while the tile
of tile-route-3 was still being built, to save about an hour. Its stages read three sets of tile views, all written
from the same tile build, one corner a session:

- synthesis, floorplan and placement: the views of the tile's placement (3_place, no clock tree), three threads;
- clock tree, global and detailed routing: the views of the tile's global route (5_1_grt, tree built, placement
  estimates; insertion 302.1 ps at SS and 200.1 ps at FF), three, four and ten threads;
- fill, final report, GDS and everything after: the tile's final views (6_final, insertion 289.0 and 191.7 ps).

A ``make signoff`` from a clean checkout reads the final views at every stage, so its strip will not repeat this one
exactly. The strip's final balance is made on the routed database with the final views in either case.

.. image:: strip-route-3.png

.. list-table::
   :header-rows: 1

   * - Stage
     - strip-route-2
     - strip-route-3
   * - Placement, setup (flow, SS)
     - +23.1 ps after the tree
     - +72.1 ps
   * - Clock tree: tile pins, band groups and centre from the tiles' registers (SS / FF)
     - chains trimmed at SS only
     - pins within 19.5 / 18.9 ps, band +9.8 to +22.2 / -20.4 to -27.2 ps, centre +9.0 / -9.3 ps
   * - Global route overflow
     - 277
     - 0 (M4 at 39.9%, M6 26.1%, M2 18.8%)
   * - Repair after global routing
     - skipped
     - ran: 956 hold buffers, 8 slew buffers; setup +6.3 ps, hold +14.5 ps
   * - Detailed route
     - 17,043 ... 0 violations, 31 minutes on 12 threads
     - 16,142, 2,176, 1,257, 42, 2, 2, 0; 75 minutes on 10 threads beside the tile's sign-off
   * - Final (flow, extracted, SS / FF)
     - setup -101.7 ps, hold -107.5 ps
     - setup -30.3 ps, hold -25.3 ps (TNS -535 ps), slew over on 38 pins
   * - Standard cells
     - 41,176
     - 44,059

The overflow is gone with the 10% reserve on the horizontal layers (strip-grt-3), so the repairs after global
routing ran, and the setup miss of strip-route-2 at the log merger's fetch select did not come back. What detailed
routing lost again is clock balance: the trunk's long nets took other routes, and the tile pins and band groups came
out of line. Read on the routed database at the start of the ECO stage, the band groups stood -54 to +44 ps at SS and
-59 to -5 ps at FF from the tiles' registers, which is the hold and most of the setup left.

ECO stage
---------

The ECO stage (flow/eco.mk) ran on the routed strip in rounds, each written as a variant of its own and finished by
the flow's final report and GDS step.

Balance round (variant balance, ``make -f flow/flow.mk strip-eco-balance``, 48 minutes on 8 threads): the clock chains
set again on the routed strip's extracted parasitics (flow/strip/eco_balance.tcl), no repair. Repair round (variant
eco, ``make -f flow/flow.mk strip-eco``, 53 minutes on 10 threads): repair_design, setup and hold repair to the flow's
15 ps hold margin, 1,115 cells added and 12 resized, 2,232 nets routed again, none of them clock nets. Both rounds
ended detailed routing with 0 violations. From their reports (extracted after routing, ps):

.. list-table::
   :header-rows: 1

   * - Class
     - routed (strip-route-3)
     - balance round
     - repair round
   * - Setup WNS, SS
     - -30.3 (1 endpoint)
     - -30.5 (1 endpoint)
     - +5.5
   * - Hold WNS, FF
     - -27.8 (69 endpoints)
     - -21.7 (73 endpoints)
     - +1.3 (97 endpoints under 15 ps)
   * - Slew pins over, SS / FF
     - 38 / 13
     - 38 / 13
     - 14 / 12
   * - Capacitance
     - none
     - none
     - none
   * - Detailed route violations
     - 0
     - 0
     - 0

Flat timing over both levels (``make flat-timing``, sta with the tile's netlist and SPEF under every u_tile_k), on
tile-route-3's flow database and each round:

.. list-table::
   :header-rows: 1

   * - Figure
     - strip-route-2
     - balance round
     - repair round
   * - clk_core skew over every register, SS / FF (at most 100 ps)
     - 194 / 232
     - 83.0 / 66.0
     - 80.4 / 65.4
   * - Setup WNS func SS
     - -101.7
     - -30.5 (log merger's fetch select)
     - -2.6 (the tile's own path, in tiles 4, 5 and 7)
   * - Hold WNS func FF, shift FF
     - -104.4
     - -42.8 (TNS -1,708), -39.2
     - -5.3 (TNS -35.3, 17 endpoints), -2.9 (TNS -14.0)

The balance across corners holds: skew is within 100 ps at SS and FF. The hold left in flat timing lies on the
tiles' scan inputs (scan_in[k] into the tiles' first scan flops, -5.3 ps) and on the record ports into the band
(u_if.u_record.main_data into g_stage[3].rec_q, -2.9 ps): flat timing reads these 5 to 7 ps worse than the strip
does with the tile's Liberty view, and routing took up to 14 ps of hold from the repair round's estimates. A third
round repairs hold to 30 ps on the routed strip (variant hold, ``make -f flow/flow.mk strip-eco-hold``).

Sign-off on the repair round (``signoff run signoff/strip.toml --only timing,layout,goals``, out
build/signoff/strip-eco-tl, not a whole run):

- slack passes in func and shift at SS, TT and FF (setup +1.1 ps, hold +1.3 ps, output hold met); its failures were
  the pending rows that no longer match a miss.
- IR drop: 0.64% on VDD and under it on VSS against 1.0%, with the M8 and M9 mesh of strip-route-3 (the pending rows
  failed for the same reason). Placement, grid, parasitics, corners, power, exceptions, constrained, sdc and routing
  pass.
- electrical: 14 pins over the 320 ps slew limit at SS, 12 at FF, all but one of them the first buffers of AHB
  inputs (input53/A 497 ps).
- clocks: clock slew 94.2 ps at TT against 60 ps at one register, u_spine.u_reg_bus.cfg_valid_q[7], and over 60 ps at
  five of tile 5's u_centre.rec_word_q flops. All six hang on the centre's leaf clknet_leaf_109_band_clock_centre_net,
  whose BUFx24 at x = 937.5 um drives 30 flops near it and these six 30 to 97 um east of it.
- macros: lef/tse_tile, 12 differences between the tile abstract that the strip was placed and routed with and the
  final one: every obstruction (M1 to M6 and the six threshold-voltage implants) reaches 163.737 um in the abstract of
  the tile's placement and 163.949 um in the final one, since write_abstract_lef bloats each layer to the box of its
  shapes and fill comes in later. The abstract writer (flow/common/abstract.tcl) now widens every obstruction to the
  tile's whole outline, the same at every stage; the strip needs a new build to carry it.

AHB input slew
--------------

The slew misses are the AHB inputs. Their pins are on the north edge in the channel between tiles 3 and 4, and their
first buffers are in the band, about 165 um south; the channel has no rows, so repair can place repeaters only at the
band's edge, where its wire buffers (wire24762 to wire24779) landed. The DEF of the repair round shows the cause: the
net of ahb_hwdata[8], whose pin is on M7, drops to M3 at the north edge and runs 164 um south on M3, and its SPEF
gives that segment 5,141 ohm and 36 fF, 16 fF of it to its two neighbours. M3 has 36 ohm/um in the platform's
figures, M5 19 and M7 12.5.

Three attempts so far, none routed clean of the miss:

1. The flow (strip-route-3): 38 slew pins at SS, most of them these inputs and the band's long nets.
2. The repair round: the band's nets were mended; the AHB inputs were not, since their repeaters can stand only at
   the band's edge (14 pins at SS).
3. A probe of incremental global routing on the repair round's database, with M2 to M4 given no capacity in the
   channel (set_global_routing_region_adjustment ahead of global_route -start_incremental) and the AHB inputs'
   wires removed: 37 of the 56 inputs came back on M3, 10 on M5 and 9 on M7. Either incremental routing does not
   apply a region adjustment, or M5 and M7 in the channel have no room left beside the wires already there; the
   probe cannot tell which.

The fix is in the strip's first global route for its next build (flow/strip/global_route.tcl): M3 in the channel keeps
5% of its capacity, so that these wires take M5 and M7 from the start. It has not had a full run yet. Should M5 and M7
in the channel not carry all 116 AHB wires, the next step is rows in the channel's north end for the inputs' buffers.

Whole sign-off on the repair round (strip-signoff-3)
----------------------------------------------------

``signoff run signoff/strip.toml -j 8 --record`` on the repair round's database, with its GDS streamed again with the
tile's swap round (tile-vt-1) merged in, and the tile's views written from that round. 141 minutes, 94 of them in DRC.
The verdict line::

    SIGNOFF OPEN strip (not signed off): 26 passed; open: macros, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Class
     - strip-route-2 (signoff)
     - strip-signoff-3
   * - Setup WNS, every mode and corner
     - -101.7 ps
     - +1.1 ps
   * - Hold WNS, every mode and corner
     - -106 ps at FF
     - +1.3 ps
   * - Slew, data pins
     - 53 pins, up to 687 ps
     - 14 pins at SS, up to 497 ps, AHB inputs (open)
   * - Clock slew at TT
     - 
     - 6 pins, up to 94.2 ps against 60 ps (open)
   * - Capacitance
     - 
     - none
   * - Static IR drop, VDD / VSS
     - 5.78% / 5.82%
     - 0.64% / 0.49%
   * - DRC on the merged GDS
     - did not end
     - pass
   * - LVS, levels
     - 
     - pass, pass (the tile's own run on the same GDS passed)

DRC is judged on a draw of 624 of the die's 3,120 windows (the tool's note: "the deck ran on 624 of the die's 3120
windows; --seed draws others"), and 631,894 markers in 18 rules that the kit's stock blocks also break are not judged.
The windows left out were not checked in this run.

The strip's three open items (signoff/pending): the AHB inputs' slew, the centre leaf's clock slew at TT, and the tile
abstract that the strip was routed with. Mutants: survivor 27 of the strip's draw (u_cap.u_gate.scan_en stuck at 1
at the clock gate's SE pin) is among those listed in doc/verification.rst.

Project checks on the final databases (tile-vt-1 and this repair round): scan shift passes through the tile's 8
chains and the strip's 68, four-state passes at both levels on the RTL and the synthesized netlists, and the
targets check passes (IR drop over both levels 1.26% on VDD and 1.21% on VSS against 2%, SLVT 5.4% and 1.7%).
Flat timing (flat-vt-1) passes setup (+6.2 ps at SS) and skew, and misses hold at FF by 5.3 ps.

Hold round (strip-hold-1, not part of make signoff)
---------------------------------------------------

The third round repairs hold on the routed repair round for the margin that flat timing needs
(``make -f flow/flow.mk strip-eco-hold``). Two tries did not converge: at 30 ps and at 25 ps, repair_timing brought
every endpoint to about 17 ps within some 2,500 iterations and then kept swapping buffers on the log port buffer's
data registers (u_log_merger.u_port_buffer.main_data[*], stuck at 17.3 to 18.3 ps) for over 40 minutes, with
``-max_passes 1`` and with ``-max_iterations 3000`` alike; both were stopped. At 17 ps the round ended, on 6 threads
beside the strip's whole sign-off run and CI, in 161 minutes:

.. list-table::
   :header-rows: 1

   * - Class
     - repair round
     - hold round, estimates
     - hold round, routed
   * - Setup WNS, SS
     - +5.5 ps
     - +5.5 ps
     - +5.9 ps
   * - Hold WNS, FF
     - +1.3 ps (1,909 endpoints under 17 ps)
     - +17.0 ps
     - +15.2 ps (43 under 17 ps)
   * - Slew pins over, SS / FF
     - 14 / 12
     - 0 / 0
     - 7 / 5
   * - Cells added
     - 
     - 1,881 hold buffers, 1 resized
     - 
   * - Detailed route violations
     - 0
     - 
     - 323 (179 shorts, 72 metal spacing, 70 end-of-line), 257 of them on M2, in the band between x = 700 and
       1,000 um

Routing kept the hold this time (15.2 ps against 17.0 on estimates), but the 1,881 buffers crowd the band's centre,
and its M2 is left with shorts that a round with no other router beside it, and more of its own iterations, would
have to clear. The round stays out of ``make signoff``; the strip's final database is the repair round's.

Flat timing on the hold round (flat-hold-1, tile-vt-1 with the hold round): setup +6.2 ps at SS, skew 80.8 and 66.0 ps,
hold at FF -4.5 ps in func (TNS -16.5 ps) and -2.3 ps in shift, against -5.3 and -2.9 ps on the repair round. Every
endpoint still under zero is the first scan flop of a tile chain, from a strip scan input (scan_in[60] into
u_tile_7/u_noise.g_lane[2].u_lane.after_inject2[22], -4.5 ps). The strip times these paths only to the tile's scan_in
pins, against the hold check of the tile's Liberty view, and after the hold round every strip endpoint had 15.2 ps or
more at FF; flat timing, through the tile's own wiring to the flop, reads the same paths at -4.5 ps. The view's check
is therefore some 20 ps easier than the tile's wiring on these pins (inferred from the two runs, not compared path by
path). The fix belongs to
the tile's scan inputs (hold margin at the tile's own input ports, or a tile view whose scan_in hold check covers
that wiring), not to the strip's band.
