Strip route 6: the repair round routed clean in a session of its own, and a threshold-voltage swap on the strip
==============================================================================================================

Starts from strip-route-5's balance round (build/flow/strip/results/asap7/strip/balance) and the tile's final views
(tile-vt-1). Two stages were added to the strip's ECO chain (flow/eco.mk), each from a cause read below:

- ``flow/common/eco_reroute.tcl``: where the repair round's detailed route ends with violations, the round's
  6_1_fill.odb is read into a new session and routed again there.
- ``strip-swap`` (variant vt, ``flow/common/eco_swap.tcl``, the tile's swap stage): the gates and flops of the setup
  paths within 10 ps at SS move to SLVT on the routed, extracted strip; no wire changes. The swap now reads its SDC
  after the parasitics, as the repair round does since strip-route-5.

The strip's final database was variant vt (strip-signoff-5) until the log_ready passes below; it is now variant lrvt
(flow/flow.mk, signoff/strip.toml, the scan and targets checks, strip-signoff-6), built by three more stages:
``strip-eco-log``, ``strip-eco-log2`` and ``strip-swap-log``.

Why repair rounds 4, 5 and 7 did not route clean
------------------------------------------------

strip-route-5 left the cause open and pointed at the band under tile 4's pins. The routers' logs and the cell
density say otherwise:

.. list-table::
   :header-rows: 1

   * - Repair round
     - DRT-1231 in the first route
     - Violations by iteration (second route where there was one)
     - Final
   * - 2 (strip-route-5's final)
     - no
     - one route, 29 minutes for the round
     - 0
   * - 3 (eco3)
     - no
     - 3,731, 314, 275, 4, 0
     - 0
   * - 4 (eco4)
     - yes, main_data[71]/SI
     - 11,159, 1,519, 1,295, 842, 811, 748, 700, 687, 687, 681, 679 ... 675 to the 64th
     - 675
   * - 5 (eco5)
     - yes, entry[2][42]/SI of the log merger's queue 3
     - 6,915, 627, 522, 302, 296, 295 ... 295 to the 64th
     - 295
   * - 7 (eco7)
     - yes, the same pin
     - 6,199, 479, 403, 216, 214 ... 214 to the 64th
     - 214

Every round whose router stopped once with DRT-1231 and was run again in the same session ended with violations
that did not change for over 50 iterations, and each of those iterations took under a second of wall time (eco7's
log: cpu 00:00:00, elapsed 00:00:00 from the 10th to the 63rd), so its workers found nothing to repair where the
markers stood. Every round that routed in one run ended clean. The pin in DRT-1231 lies in the log merger at
x = 695 um, on a scan net that the round did not touch.

The band under tile 4 is not more crowded in round 7 than in round 2, which routed clean: cell utilization in 5 um
bins of the band (odb, fill, decap and taps left out) differs by at most 0.04 between the two, 0.65 and 0.66 at
x = 950 um, and round 2 is the denser at x = 985 um (0.79 against 0.75). Only 2 of round 7's 238 nets in violations
cross the AHB channel. The markers stand where the first route left its own: next to the band's M5 straps and via
stacks at x = 947.6 to 990.9 um, under tile 4 and tile 5.

Round 7's routed database read into a new session (``remove_fillers``, ``detailed_route`` with the round's arguments,
8 threads, 22 minutes) gave 27 violations after the first pass, then 27, 2, 1, 1 and 0. The ECO stage now does the
same when the round's route report lists violations (eco_reroute.tcl; the stage stops if any are left).

Round 7 routed again and swapped (eco7r, vt7r)
----------------------------------------------

The rerouted round 7 (fill and supplies by hand, variant eco7r) went through the flow's final report and GDS, then the
swap (``make -f flow/flow.mk strip-swap STRIP_ECO_VARIANT=eco7r STRIP_SWAP_VARIANT=vt7r``): 124 gates on 96 setup
paths swapped in its first round, 2 taken back for hold at FF under 5 ps, 122 kept; SLVT from 1.66% to 1.95% of the
strip's 41,214 cells. The flow's extraction read setup at SS -8.6 ps before the swap and +11.8 ps after, hold at FF
+2.3 ps both times.

Signoff on vt7r (``signoff run signoff/strip.toml -D strip_results=build/flow/strip/results/asap7/strip/vt7r --only
slack,electrical``, out build/signoff/strip-vt7r): every item passes but the two pending rows, which now have
nothing under them:

.. list-table::
   :header-rows: 1

   * - Class
     - repair round 2 (strip-signoff-4)
     - repair round 5 (strip-r5)
     - round 7 rerouted and swapped (strip-vt7r)
   * - Setup, func SS
     - -18.0 ps
     - -2.7 ps
     - +14.3 ps
   * - Hold, worst (func and shift)
     - +4.9 ps
     - +2.4 ps
     - +2.3 ps at FF (g_tile[3].u_fields.fields_q[139])
   * - Slew pins over, SS / TT / FF
     - 5 / 3 / 2
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - Detailed route violations
     - 0
     - 295
     - 0

Its LVS group passed (build/signoff/strip-vt7r-phys, 7 of 7 items).

Flat timing on vt7r (``make flat-timing CHECKS_STRIP_RESULTS=build/flow/strip/results/asap7/strip/vt7r
FLAT_DIR=build/flat/vt7r``): func at SS passes (setup +6.2 ps, hold +5.9 ps, skew 80.7 ps); func at FF fails hold,
-7.3 ps on 20 endpoints: 11 are the log port buffer's main_data registers from log_ready, the others the band's
record stages from the tiles' record outputs (-3.8 ps worst, u_tile_7 into g_tile[7].g_stage[3].rec_q[45]), which
round 7 left unpatched (its tile-output margin was 0). The log_ready paths read 16 ps worse in flat timing than at
the strip: main_data[59] has +8.57 ps at FF in the strip's own timing (openroad, signoff's FF parasitics, the tile's
fast view) and -7.3 ps flat, with the same required time (654.7 ps) and an arrival 15.8 ps earlier. The port's
budget counts from the register nearest the mean clock arrival, and flat timing takes that mean over the tiles'
110,216 registers and their memories as well, where the strip's own timing leaves the hardened tile out: the flat
reference sits at 548.3 ps at FF. The swap made those paths faster still; its hold floor is judged at the strip.

Repair round 8 (eco8, vt): the committed flow
---------------------------------------------

``make -f flow/flow.mk strip-eco STRIP_ECO_VARIANT=eco8 FLOW_CORES=12`` from the balance round, with the flow of
8106fd6: the same repairs as round 5 (tile-output patch to 20 ps, 274 BUFx2 on 244 endpoints; repair_timing -hold to 8
ps, 146 buffers; hold patch to 12 ps, 213 BUFx2; 868 cells added, 139 resized, 1,959 nets routed again), the M7
lanes kept 0.3 um off the channel's straps. Its first route stopped with DRT-1231 at the same queue flop's SI, its
second ended with 293 violations (52 minutes on 12 threads), and the new session's route cleared them: 27, 27, 27, 2,
2, 0.
The round's flow report (6_report on the rerouted database) reads setup at SS -5.9 ps (TNS -16.4 ps). The swap
(``make -f flow/flow.mk strip-swap STRIP_ECO_VARIANT=eco8``, variant vt, 1 minute) moved 83 cells on 72 setup paths
to SLVT and took none back; SLVT from 1.65% to 1.85% of 41,399 cells:

.. list-table::
   :header-rows: 1

   * - Class (flow extraction)
     - round 8, routed
     - swapped (vt)
   * - Setup WNS at SS
     - -5.7 ps (5 endpoints, TNS -15.2 ps)
     - +23.8 ps
   * - Hold WNS at FF
     - +2.4 ps
     - +2.4 ps (596 endpoints under 15 ps, 549 before)
   * - Slew and capacitance pins over
     - 0
     - 0

Whole sign-off on vt (strip-signoff-5)
--------------------------------------

``signoff run signoff/strip.toml -j 12 --record`` (out build/signoff/strip, 3,403 s for its longest group, DRC), with
the two pending rows of strip setup and slew removed from signoff/pending, since the slack and electrical groups of
vt7r had nothing under them:

    SIGNOFF PASS strip: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Class
     - strip-signoff-4 (repair round 2 of strip-route-5)
     - strip-signoff-5 (strip-route-6, vt)
   * - Setup, worst of func and shift, SS to FF
     - -18.0 ps (func SS, log_ready)
     - +26.0 ps (func SS)
   * - Hold, worst
     - +4.9 ps
     - +2.4 ps (FF)
   * - Slew pins over
     - 5 at SS, 3 at TT, 2 at FF
     - 0
   * - Capacitance
     - pass
     - pass
   * - Static IR drop, worst rail
     - 0.63%
     - 0.63% (4.38 mV)
   * - DRC on the merged GDS
     - pass, 624 of 3,120 windows
     - pass, 624 of 3,120 windows drawn by the tool
   * - LVS
     - pass
     - pass
   * - Detailed route violations (signoff's routing group)
     - 0
     - 0

runs/signoff.csv holds the run's 14 recorded figures. Power in the workload run is 1,051.8 mW, as before.

Project checks on vt
--------------------

- ``make check-targets``: TARGETS PASS, 7 of 7 (strip SLVT 1.8%, IR drop over both levels 1.247% on VDD and
  1.286% on VSS).
- ``make scan-shift-strip`` with the final databases: SCAN SHIFT PASS strip (68 chains, 0 failures).
- ``make four-state-strip``: FOUR-STATE PASS strip.
- ``make flat-timing`` (flat-6): func and shift pass at SS (setup +6.2 ps, hold +16.9 ps, skew 80.7 ps); at FF
  setup and skew (65.4 ps) pass and hold fails, -9.4 ps in func (TNS -189.8 ps) and -6.5 ps in shift (TNS -82.2 ps).
  Every failing endpoint in both reports is a data register of the log port buffer (u_log_merger.u_port_buffer
  .main_data) from log_ready. The tiles' record outputs, -3.8 ps on vt7r, pass: round 8 has the tile-output patch.
  The log_ready paths stay open in signoff/pending (flat-timing) with the cause above. At the strip (openroad on vt
  with strip-signoff-5's SS and FF parasitics and the tile's views), the 133 endpoints from log_ready read hold at FF
  from +7.8 ps (main_data[50]) and 49 of them under 18 ps, and those 49 keep 45.9 to 106.8 ps of setup at SS, since
  the swap sped up the setup side: flat timing reads main_data[50] and [79] 17.2 ps worse than the strip. A patch
  of the log_ready paths alone therefore fits in front of each endpoint (below).
- ``make handoff HANDOFF_TILE_RUN=tile-vt-1 HANDOFF_STRIP_RUN=strip-route-6`` after ``make -f flow/flow.mk
  strip-views`` (one corner a session), then ``make handoff-clocks`` and ``make handoff-pins``: 25 files and the
  manifest in build/handoff, from commit 3afa119. clk_core at the strip's registers (mean) 869.4 ps at SS, 702.6 ps
  at TT, 604.0 ps at FF; pins as before.

What a clean ``make signoff`` will not repeat exactly
------------------------------------------------------

The balance round is strip-route-5's, built before the 15 ps of hold uncertainty at the tile's clock pin reached the
strip's placement, tree and global route (runs/strip-route-5.rst). Repair round 8, its new-session route and the swap ran
through the committed targets (``strip-eco``, which calls eco_reroute.tcl when the round's route report lists
violations, and ``strip-swap``), in variant eco8 instead of eco.

Log_ready round (lr1), on vt
----------------------------

The variants of this first round were renamed lr1 and lrvt1 in the build folder when the next round started.

``make -f flow/flow.mk strip-eco-log FLOW_CORES=10`` (flow/strip/log_ready_patch.tcl): buffers in front of each
endpoint from log_ready until its hold at FF reads 22 ps at the strip (17.2 ps for flat timing's reference, and
about 5 for routing), while setup at SS keeps 10 ps; every other repair at a zero margin, the AHB channel's nets held
from them. A first start stopped in repair_design with RSZ-0074 on net17573, a channel net whose guides
eco_channel.tcl had cut, and now holds those nets as the repair round does. A second start with a 20 ps setup floor
patched 96 endpoints with 115 BUFx2 and left main_data[50] at 16.8 ps, which flat timing would read 0.4 ps short; it
was stopped and started again with the 10 ps floor.
The third start (10 ps floor) patched all 96 endpoints with 117 BUFx2 and left none under 22 ps; its detailed
route stopped at once with DRT-0218 (a guide not joined to the design, net17504, one of the AHB channel's nets): the
incremental global route had kept the channel nets' guides as eco_channel.tcl had cut them. The round now routes
the channel's nets through their lanes again (ECO_PRE_ROUTE_TCL), as the repair round does; a fourth start runs so.

The fourth start (``FLOW_CORES=12``) patched the 96 endpoints with 117 BUFx2, none left under 22 ps, routed the 213
changed nets and the channel's 85 again, stopped once with DRT-1231 (main_data[71]/SI), ended its second route with
73 violations (40 minutes), and the new session cleared them (23, 23, 23, 3, 3, 0; 20 minutes). The patch checks
setup before each buffer, so the last buffer can take an endpoint a buffer's delay below the 10 ps floor: the flow's
extraction read setup at SS -8.0 ps on 2 endpoints after routing. The swap on it (``make -f flow/flow.mk strip-swap
STRIP_ECO_VARIANT=lr STRIP_SWAP_VARIANT=lrvt``) moved 27 cells to SLVT (4 taken back for hold) and read +15.9 ps at
SS, hold at FF +2.4 ps, no slew pin over.

Judged on lrvt, not by a whole run:

- ``signoff run signoff/strip.toml -D strip_results=build/flow/strip/results/asap7/strip/lrvt --only
  slack,electrical,routing`` (out build/signoff/strip-lrvt): all three groups pass, setup +18.7 ps at SS, hold +2.4 ps
  at FF.
- ``make flat-timing CHECKS_STRIP_RESULTS=build/flow/strip/results/asap7/strip/lrvt FLAT_DIR=build/flat/lrvt``
  (flat-lrvt): shift passes at SS and FF (hold +1.3 ps at FF), func passes at SS (setup +6.2 ps, hold +16.9 ps, skew
  80.1 ps); func at FF fails hold on one endpoint, main_data[51] from log_ready, -1.0 ps (TNS -1.0 ps), against -9.4 ps
  and -189.8 ps on strip-route-6.

.. list-table::
   :header-rows: 1

   * - Flat timing, hold at FF
     - flat-6 (vt, signed off)
     - flat-lrvt
   * - func
     - -9.4 ps, TNS -189.8 ps
     - -1.0 ps, TNS -1.0 ps (main_data[51])
   * - shift
     - -6.5 ps, TNS -82.2 ps
     - +1.3 ps

The 22 ps margin at the strip left main_data[51] 1.0 ps short after routing and the swap. lrvt is not the strip's
final database: no whole run has judged it, and the session ended before one could. The next round takes the margin
to 25 ps with the 20 ps setup floor, then the swap, then a whole run; if it passes, the final variant moves to it.

Why main_data[51] missed on lrvt1, and the next rounds
--------------------------------------------------------

Read with the strip's parasitics of vt (a probe session, one corner a path), main_data[51]'s hold from log_ready at
FF was +24.9 ps at the strip, so lr1's patch did not touch it; the swap on lr1 then moved place13076 (BUFx10, 74
loads, the fan-out of log_ready) and hold24602 on its path to SLVT, and flat timing read it at -1.0 ps. The swap now
takes a guard (eco_swap.tcl, ECO_SWAP_GUARD_FROM and ECO_SWAP_GUARD_FLOOR): a swap on a path from log_ready whose
hold at FF falls under 20 ps at the strip is taken back (``strip-swap-log``).

On the same parasitics, main_data[50] reads hold at FF on log_ready -> place13076 -> OA21 -> D (+5.3 ps) and setup
at SS on log_ready -> place13076 -> hold24602 -> NAND2 -> OA21 -> D (+44.5 ps): the short path that sets hold and the
long one that sets setup part at the OA21, so buffers at D pay setup for the long path. That is why buffers at D
stopped at 16.8 ps of hold there with a 20 ps setup floor, and why a second start of the same patch with a setup
check that looks ahead by each buffer's drop (variant lrk, stopped during its detailed route) left main_data[50] at
16.8 ps again.

hold_patch_branch (flow/common/hold_patch.tcl) puts each buffer in front of the input pin on the endpoint's worst
hold path with the most setup slack, as long as that slack less the buffer's expected drop stays at the floor. On
vt's parasitics, at a 24 ps margin and a 10 ps floor, it took all 103 endpoints under 24 ps to 24 ps or more with 169
BUFx2 (67 of them in front of a pin before the endpoint): main_data[50] from +5.3 to +29.6 ps of hold with setup from
+44.5 to +24.6 ps; the strip's setup WNS read +21.9 ps.

Log_ready round, first pass (lr)
--------------------------------

``make -f flow/flow.mk strip-eco-log`` (12 threads, margin 24 ps, floor 10 ps): 103 endpoints under 24 ps, 102
patched with 167 BUFx2 (61 off the endpoint), none left under the margin; detailed route clean in one run (no
DRT-1231), 26 minutes. The flow's extraction then read setup at SS +24.9 ps and hold at FF -9.7 ps on one endpoint
(6_0_eco.rpt; the final report -11.7 ps).

A probe on lr's parasitics (SDC read after them) shows why: the endpoints behind place13076 lost 20 to 28 ps of hold
against the patch's estimates. main_valid, at +25.7 ps on vt and left alone by the patch, read -4.7 ps: its OA21,
fed by place13076, took 58.9 ps at FF on vt and 30.6 ps on lr, and its clock arrived 8.9 ps later while the port's
reference register arrived 5.2 ps later. main_data[50], patched to an estimated +29.6 ps, read +9.5 ps. The patch had
put 61 buffers on loads of place13076, so the router laid that whole net again, and the estimate of its new wiring
was far from the routed one.

Log_ready round, second pass (lr2)
----------------------------------

``make -f flow/flow.mk strip-eco-log2`` on lr, with its extracted parasitics, and no buffer on a net of more than
four loads (STRIP_LOG2_MAX_FANOUT), so that place13076's net keeps its routing: 60 endpoints under 24 ps, 59 patched
with 71 BUFx2 (11 off the endpoint), main_data[44] left at 23.9 ps. Its detailed route stopped with DRT-1231 at
main_data[71]/SI, as lr1's had.
After 64 iterations the in-session route ended with 51 violations (41 minutes on 12 threads); the new session
(eco_reroute.tcl) cleared them in 20 minutes. The flow's extraction then read setup at SS +3.0 ps and hold at FF
+1.3 ps, no slew or capacitance pin over.

Guarded swap (lrvt)
-------------------

``make -f flow/flow.mk strip-swap-log``: 8 setup paths under 10 ps at SS, 14 gates swapped, all 14 taken back by the
guard (hold at FF from log_ready under 20 ps at the strip); hold from log_ready at FF after it 22.5 ps. lrvt therefore
holds the same cells as lr2; setup at SS +3.3 ps on the flow's extraction. 41,654 cells (fill, decap and taps apart).

Judged on lrvt
--------------

- ``signoff run signoff/strip.toml -j 10 --out build/signoff/strip --record`` (strip-signoff-6, working tree of
  22ac089 with the final variant set to lrvt, committed as 4dd0221): SIGNOFF PASS strip, 29 passed, not applicable
  frozen, antenna, rebuilt, faults, record. Setup +4.2 ps at SS, hold +1.9 ps at FF, IR drop 0.626% on VDD and 0.558%
  on VSS, DRC on 624 of 3,120 windows (3,746 s), LVS. runs/signoff.csv is recorded from it.
- ``make flat-timing FLAT_DIR=build/flat/lrvt2 FLAT_JOBS=4`` (flat-lrvt2): FLAT TIMING PASS. func: setup +6.2 ps at
  SS, hold +16.9 ps at SS and +0.6 ps at FF (scan_in[15] into tile 1's cfg_rdata[11]), skew 82.7 ps at SS and 65.8 ps
  at FF; shift: hold +16.9 ps at SS and +1.3 ps at FF.
- ``make check-targets``: TARGETS PASS (IR over both levels 1.247% on VDD, 1.286% on VSS; strip SLVT 1.8%).
  ``make scan-shift-strip`` on lrvt: SCAN SHIFT PASS strip (68 chains, 0 failures), 27 minutes.
  ``make four-state-strip``: FOUR-STATE PASS strip.
- ``make handoff HANDOFF_TILE_RUN=tile-vt-1 HANDOFF_STRIP_RUN=strip-route-6`` after ``make -f flow/flow.mk
  strip-views``: 25 files and the manifest in build/handoff from commit 4dd0221; then ``make handoff-clocks`` and
  ``make handoff-pins``.

.. list-table::
   :header-rows: 1

   * - Class
     - vt (strip-signoff-5, flat-6)
     - lrvt (strip-signoff-6, flat-lrvt2)
   * - Setup at SS, strip
     - +26.0 ps
     - +4.2 ps
   * - Hold at FF, strip
     - +2.4 ps
     - +1.9 ps
   * - Hold at FF, flat, func / shift
     - -9.4 / -6.5 ps
     - +0.6 / +1.3 ps
   * - Skew, flat, SS / FF
     - 80.7 / 65.4 ps
     - 82.7 / 65.8 ps
   * - Slew, capacitance
     - none over
     - none over
   * - IR drop, VDD / VSS
     - 0.63 / 0.56%
     - 0.63 / 0.56%
   * - DRC, route violations
     - pass, 0
     - pass, 0

The log_ready paths' setup at SS is what the passes spent: the strip's setup margin fell from 26.0 to 4.2 ps.

Stage times for a clean ``make signoff``
----------------------------------------

From the logs of the stages run here and for strip-route-5 and 6: the tile to its global route about 35 minutes
(placement 12, tree 6.5, global route 11), its detailed route 42 and final report 6, swap and views about 15; the
strip through its tree about 15 (on three threads beside the tile), its route 51 and report 6; balance round 19 plus
6; repair round 52, its new-session route 20, report 6; swap 7; first log_ready pass 26 plus 6; second pass 41, 20
and 6; guarded swap 7; views and hand-off about 20; then the strip's signoff run 62, scan shift of the strip 27,
flat timing 12, the tile's run, its scan and four-state checks and the targets. About nine hours in all, so
``make signoff`` keeps finished stages by their stamps (build/stamps) and is meant to be run twice on one build
folder for a release.
