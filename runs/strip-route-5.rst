Strip route 5: the strip rebuilt with the AHB rows, the clock-leaf copies and the hold patch
============================================================================================

The machine was replaced before this session, and every work area went with it, so both levels were built again
from the committed sources. The tile (tile-route-3r, below) came out the same as tile-route-3 and tile-vt-1 figure
for figure. The strip was built with four changes, each from a cause read in strip-route-3 or in this build:

- AHB rows (flow/strip/ahb_rows.tcl): 60 rows at the north end of the channel between tiles 3 and 4 hold the AHB
  port's buffers next to their pins, so that a buffer the flow sizes drives the 165 um channel wire, not the port's
  driver. M3 keeps 5% of its capacity in the channel below the rows (flow/strip/global_route.tcl).
- Clock-leaf copies (flow/strip/clock_leaves.tcl): a tree net's registers farther than 40 um from its buffer get a
  copy of that buffer, after the tree and again in the balance round on the routed strip.
- A second hold pass and a hold patch after the tree (flow/strip/post_cts.tcl, flow/common/hold_patch.tcl), and the
  hold patch in the ECO stage's repair round (flow/common/eco.tcl).
- 15 ps more hold uncertainty at the tile's clock pin in the strip's SDC, for the derates that the tile's Liberty view
  leaves out (constraints/strip.sdc; the cause is below).

Synthesis, placement, the clock tree and routing read the views of the tile's global route (5_1_grt; insertion 302.1
ps at SS and 200.1 ps at FF), written while the tile was routed; the final report, the GDS and the ECO rounds read the
tile's final views (tile-vt-1's database rebuilt; insertion 289.0 and 191.7 ps). ``make signoff`` now builds the two
levels in that order (target both-levels in flow/flow.mk), so a clean build repeats this one. Threads: 3 up to the
clock tree, 8 for routing and the final stage, 12 for the ECO rounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - strip-route-3
     - strip-route-5
   * - Placement, setup (flow, SS)
     - +72.1 ps
     - +101.8 ps
   * - AHB port buffers in the AHB rows
     - none (no rows)
     - 91 (ahb_htrans[0] is not read, so it has no buffer)
   * - Clock tree: hold after the flow's repair (FF, placement estimates)
     - +14.7 ps
     - -55.3 ps (176 endpoints under 0, RSZ-0064); second pass -33.8 ps; hold patch +14.4 ps (188 BUFx2 on 135
       endpoints)
   * - Clock tree: setup (flow, SS)
     - +3.0 ps
     - +11.2 ps
   * - Clock-leaf copies after the tree
     - none
     - 3 (two leaves of band_clock_6, one of band_clock_5)
   * - Global route overflow
     - 0
     - 0 (M4 41.5%, M6 27.7%, M2 19.8%, M3 8.5%, M5 3.4%, M7 0.2%)
   * - Repair after global routing
     - 956 hold buffers, 8 slew buffers; setup +6.3 ps, hold +14.5 ps
     - 780 hold buffers, 6 slew buffers; setup -21.5 to +3.7 ps (38 endpoints), hold +15.0 ps
   * - Detailed route
     - 16,142 ... 0 violations, 75 minutes on 10 threads
     - 0 violations after the 7th iteration, 66 minutes on 8 threads with the global route
   * - Final (flow, extracted, SS)
     - setup -30.3 ps, slew over on 38 pins
     - setup -34.4 ps (TNS -56.2 ps, log merger's word buffer), slew over on 81 pins

The hold that the tree's repair left is new in this build. Its worst paths run from the band's first stages and
shared fields, clocked from the east half of the trunk, into the centre's registers and the log merger's queues,
whose clock comes from the west half at tile 3's tap: the two share only the trunk's root, so the derates' spread
over some 550 ps of clock path counts in full (launch 521.7 ps early, capture 615.3 ps late at FF, 3.2 ps of
reconvergence credit). repair_timing did one pass and stopped (RSZ-0064) with setup slack of over 600 ps on the
same endpoints; a second hold-only call and the hold patch cleared it.

The slew misses of the final database are the AHB wires' BUFx2 drivers: the port's input buffers in the AHB rows
(input58/Y at y = 188.5 um driving 172 um south to place17487/A, 471.5 ps) and the band's drivers of the AHB
outputs' wires north (place15655/Y to wire11030/A, 482.5 ps). The repairs at placement and global route left them
as BUFx2; the ECO stage's repair round sizes them on the extracted parasitics.

Why flat timing missed hold at the tile's inputs
------------------------------------------------

flat-vt-1 missed hold at FF by 5.3 ps on the tiles' scan inputs, where the strip, timed with the tile's Liberty view,
had kept its 15 ps margin. Read path by path on the tile's final database (tile-vt-1, fast corner alone, the tile's
SDC with its derates, its SPEF), scan_in[0] into its first scan flop u_if.queue_seed[48]:

.. list-table::
   :header-rows: 1

   * - Part of the hold check (ps)
     - The tile's own paths, derated
     - The same, nominal
   * - Capture clock at the flop's CLK from clk_core (late)
     - 195.9
     - 186.6
   * - Library hold time
     - 5.5
     - 5.5
   * - Data from scan_in[0] to SI (early, four hold buffers and the scan-in buffer)
     - 66.1
     - 69.6
   * - Data needed after the clock edge at clk_core, uncertainty apart
     - 135.3
     - 122.5

The view's hold_rising arcs on scan_in[0] are 117.4 ps (rise) and 122.5 ps (fall): the nominal figures.
write_timing_model builds the view from nominal delays, and the strip's timing then derates only its own cells and
the view's delay arcs, not its check arcs, so the 5% derates on the tile's own clock tree and input paths, some 13 ps
at FF, are counted in flat timing and nowhere at the strip. The strip's SDC now adds 15 ps of hold uncertainty at the
tile's clock pin (23 ps in all), 5% of the tile's latest register clock arrival at FF (212 ps) and of its input
paths, rounded up. It applies where the tile is its view (the strip's flow, its ECO rounds and signoff) and not in
flat timing, which times the tile's own cells. It does not cover the tile's outputs, whose clock-to-output arcs are
delay arcs that the strip derates like its own cells; flat timing on this build (below) reads both.

ECO stage
---------

Balance round (variant balance, ``make -f flow/flow.mk strip-eco``, 12 threads, 30 minutes): one copy of a tree
net's driver (clknet_4_3_0_clk_ahb, whose two AHB flops in the AHB rows hung 150 um north of their buffer and read
65.1 ps of clock slew at TT on the routed strip), then the chains set on the extracted parasitics: band groups +10.8
to +21.6 ps at SS and -17.6 to -25.8 ps at FF from the tiles' registers, the centre +7.3 / -7.9 ps; 54 cells added,
141 clock nets routed again, 0 route violations.

The repair round ran twice. The first (12 threads, 28 minutes) sized the AHB channel's BUFx2 drivers on global-route
estimates; once routed, 19 pins still missed slew at SS, and routing took 4.6 ps of setup back. The second, with the
channel's buffer drivers set to BUFx16f first (flow/strip/eco_ahb.tcl, 82 buffers), the strip's own global-route
settings for the nets it routes again, and setup repaired to 10 ps (12 threads, 29 minutes), is the strip's final
database in this session. From the rounds' reports (extracted after routing, ps):

.. list-table::
   :header-rows: 1

   * - Class
     - routed (flow)
     - balance round
     - repair round 1
     - repair round 2
   * - Setup WNS, SS
     - -34.4 (5 endpoints)
     - -34.4 (12)
     - -4.6 (9)
     - -5.7 (7)
   * - Hold WNS, FF
     - 
     - -18.1 (64 failing)
     - +2.9
     - +4.9
   * - Slew pins over, SS / FF
     - 81 / 24
     - 83 / 25
     - 19 / 15
     - 5 / 2
   * - Capacitance
     - none
     - none
     - none
     - none
   * - Detailed route violations
     - 0
     - 0
     - 0
     - 0

Project checks on repair round 2 with the rebuilt tile-vt-1: scan shift passes through the strip's 68 chains, and
four-state passes (``make scan-shift-strip four-state-strip``, 31 minutes beside other runs). Flat timing
(flat-5, ``make flat-timing``, 20 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - flat-vt-1 (strip-route-3)
     - flat-5 (strip-route-5)
   * - clk_core skew over every register, SS / FF (at most 100 ps)
     - 80.4 / 65.4
     - 81.0 / 64.2
   * - Setup WNS func SS
     - +6.2
     - -2.3 (log_ready into the log port buffer)
   * - Hold WNS FF, func / shift
     - -5.3 / -2.9
     - -0.8 / -0.8 (3 endpoints, TNS -1.0)

The tiles' scan inputs no longer miss: the 15 ps of uncertainty at the tile's clock pin made the strip repair them
as flat timing reads them. What is left at FF are three of the tiles' record outputs into the band
(u_tile_1/u_if.u_record.main_data[33] and [25], u_tile_7's [30]), 0.0 to -0.8 ps, on the output side that the margin
does not cover. The setup miss is the log_ready path that signoff reads 18 ps short (below).

Whole sign-off on repair round 2 (strip-signoff-4)
--------------------------------------------------

``signoff run signoff/strip.toml -j 10 --record`` on repair round 2, with the rebuilt tile-vt-1's views and GDS, 62
minutes (DRC 3,708 seconds of it, beside other runs). The verdict line::

    SIGNOFF FAIL strip (not signed off): 25 passed; failed: macros, slack, clocks; open: electrical; not applicable:
    frozen, antenna, rebuilt, faults, record

- clocks and macros failed only on their pending rows, which no longer matched a miss ("nothing fails under the
  pending row ...: remove the row"): the clock slew at TT and the tile abstract now pass. The rows are removed.
- slack: setup func SS -18.0 ps from log_ready to u_spine.u_log_merger.u_port_buffer.main_data[79] (25 endpoints,
  195 ps in all). The path runs through two hold buffers and hold_patch_eco_1025661, the BUFx2 that the repair
  round's hold patch put in front of main_data[79] while its own estimate left 20 ps of setup. Hold passes in both
  modes at every corner (+4.9 ps).
- electrical: 5 slew pins at SS, 3 at TT, 2 at FF, worst _43989_/A and place17209/A at 398 ps: net17209, from the
  BUFx16f place17210 in the AHB rows, runs 151 um on M3 at x = 772.1 um, just inside the channel's edge by tile 3.
  Its driver's size changed in the round, so the net was routed again, and it took M3, of which the channel kept 5%.
- IR drop 0.63% (4.4 mV) on the worst rail, DRC on 624 of 3,120 windows, LVS, levels, grid, routing, power
  (1,051.8 mW), bench, coverage, mutants, equivalence and gate simulation pass.

The targets check passes on the rebuilt tile and this round (``make check-targets``): IR drop over both levels 1.25%
on VDD and 1.29% on VSS, SLVT 5.4% and 1.6%, tile utilization 51.9%, outline 8.00:1, channels 6.05 um.

Weaknesses found in this build and not yet settled: the detailed placer reports 114 site alignment problems
(DPL-0314, with DPL-0201) at placement, where our own check of every cell's offset from the rows' origin finds none;
two AHB flops (hreadyout_q, hresp_q) and a few gates sit in the AHB rows, since legalization moves there what global
placement left in the channel; the hold patch's setup floor is judged on the round's own estimates, which read the
log_ready path some 20 ps better than signoff.

Repair round 3 (eco3)
---------------------

A third repair round from the balance round, in a variant of its own (``make -f flow/flow.mk strip-eco
STRIP_ECO_VARIANT=eco3 FLOW_CORES=5``) so that the whole run above kept its database: M3 given no capacity in the
channel below the AHB rows (flow/strip/global_route.tcl), and the hold patch keeping 50 ps of setup at SS
(flow/common/eco.tcl).

Result (53 minutes on 5 threads, 0 route violations), from its report and ``signoff run signoff/strip.toml -D
strip_results=build/flow/strip/results/asap7/strip/eco3 --only slack,electrical`` (out build/signoff/strip-eco3):

.. list-table::
   :header-rows: 1

   * - Class
     - repair round 2 (strip-signoff-4)
     - repair round 3 (eco3)
   * - Setup, signoff func SS
     - -18.0 ps (25 endpoints), log_ready into main_data[79]
     - -15.0 ps (24 endpoints), log_ready into main_data[123]
   * - Slew pins over, signoff SS / TT / FF
     - 5 / 3 / 2, worst 398 ps
     - 9 / 5 / 3, worst 410 ps (place17503/A), among them the D pins of hreadyout_q and hresp_q in the AHB rows
   * - Hold WNS FF (round's report)
     - +4.9 ps
     - +2.9 ps

No M3 in the channel did not clear the slew: the channel's wires are about 150 um long with no repeater between the
rows and the band, and what misses moves from net to net with the route. The log_ready miss is not the patch's: the
path also carries two hold buffers from the repairs, since log_ready's budget binds hold as well as setup on the log
port buffer's enables. Round 3 is not better, so repair round 2 stays the strip's final database, and the flow keeps
round 2's settings (5% of M3 in the channel, a 20 ps setup floor for the hold patch).

Repair round 4 (eco, then kept aside)
-------------------------------------

Each open item was traced to its cause on repair round 2 before this round:

- log_ready setup. Signoff times one corner a session, and the port budgets count from the register nearest that
  corner's mean clock arrival: at SS u_band.g_tile[7].u_record_credit.ready (856.4 ps), at FF the log merger's
  g_tile[2].u_queue.read_pointer[0] (597.7 ps). With both corners and the extracted parasitics loaded, at_mean_arrival
  picks rec_q[31] of tile 6's band stage, within 3 ps of both. The repair round, though, read the SDC before its
  parasitics, and there picked cfg_ready_q of tile 7's band stage, whose clock, once the parasitics were read, came
  10.3 ps before the slow corner's reference and 14.7 ps before the fast one's. The round so read setup from
  log_ready 10 ps better and its hold 15 ps worse than signoff, and gave the log port buffer's enables hold buffers
  that signoff read as an 18 ps setup miss, with hold at FF +25 to +41 ps on the same endpoints. flow/common/eco.tcl
  now reads the SDC after the parasitics.
- AHB slew. Of the 80 nets that cross the channel, 21 ran on M3 (36 ohm/um) for 144 to 162 um, the others on M5.
  The region's M3 cut does not move them: the incremental global route reroutes only nets that the repair changed
  (a test on the balance round's database left the 14 M3 nets' guides as they were, with M3 obstructed and each
  net's pin reconnected), and detailed routing follows each other net's stored guides. eco3's "no M3" had
  therefore never reached these nets. flow/strip/eco_channel.tcl takes every channel net's wires off and moves its
  M3 guides through the channel's middle to M4 and M5, with M3 obstructed there while routing.
- Flat hold on the tiles' record outputs. The strip's own timing of rec_q[42] of tile 0's band stage, with 15 ps
  more hold uncertainty at its clock pin, reads -0.79 ps at FF, as flat timing does (-0.8): the tile view's
  clock-to-output arcs are read 15 ps better than the tile's own derated paths. The strip's SDC gave the 808 band
  registers that take a tile output those 15 ps.

The round (``make -f flow/flow.mk strip-eco FLOW_CORES=12``, 66 minutes) was started three times. With the extra
uncertainty, repair_timing -hold brought 2,100 endpoints to its 15 ps margin in about 230 iterations and then stood
on rec_q[59] of tile 0's band stage, 0.8 ps short, inserting a buffer an iteration with no change in slack; it was
stopped at iteration 720, and again at 1,390 with -max_iterations 300 given. With the tiles' outputs patched first
(flow/strip/tile_loads_patch.tcl: 456 endpoints, 598 BUFx2) it stood on rdata_q[28]/SI of tile 4's fields from
iteration 600 and was stopped at 910. The third start left hold to the patch alone: 1,641 more endpoints with
1,765 BUFx2, 2 left under the margin (the log port buffer's main_data[122] and [101] at 13.1 ps, held by the setup
floor), 2,391 cells added in all. Detailed routing stopped once with DRT-1231 (main_data[71]/SI), routed again, and
ended with 675 violations that did not fall after its 10th iteration, most of them shorts and end-of-line
keep-outs on M2; 324 lie near x = 953 um under tile 4's pins, 134 of those on a hold-patch net.

Signoff's slack and electrical groups on the round (``signoff run signoff/strip.toml -D
strip_results=build/flow/strip/results/asap7/strip/eco --only slack,electrical``, out build/signoff/strip-r4):

.. list-table::
   :header-rows: 1

   * - Class
     - repair round 2 (strip-signoff-4)
     - repair round 4 (strip-r4)
   * - Setup, func SS
     - -18.0 ps, log_ready into main_data[79]
     - +0.45 ps
   * - Hold, func and shift, worst corner
     - +4.9 ps
     - +8.2 ps at FF (u_band.g_tile[1].u_fields.fields_q[13]/SI)
   * - Slew pins over, SS / TT / FF
     - 5 / 3 / 2, worst 398 ps (net17209 on M3)
     - 7 / 3 / 0, worst 331.5 ps (_28899_/Y, an INVx2 in the band driving tile_job_seed[319] 168 um to tile 4);
       the channel's worst place17510/A 328.3 ps (net26 from input27, 165 um, now on M5)
   * - Channel nets on M3 / M5 / M7 (odb, final database)
     - 21 / 59 / 0
     - 0 / 83 (12,209 um) / 115 um
   * - Detailed route violations
     - 0
     - 675

Setup and the channel's M3 are settled; the round itself is not usable, since it does not route clean. Its 2,363
hold-patch buffers stand each in front of its register, many under the tiles' pins, and the extra uncertainty had
reached the same registers' scan inputs as well. The tile-output margin moves into the flow (tile_loads_patch.tcl,
to 20 ps on the paths from the tiles' outputs alone), and hold goes back to the repair.

Repair round 5 (eco5)
---------------------

From the balance round, in a variant of its own (``make -f flow/flow.mk strip-eco STRIP_ECO_VARIANT=eco5
FLOW_CORES=12``, 54 minutes on its last start), with the flow as committed in 461b3a8 and later:

- The tile-output margin moved from the SDC into the flow: the paths from the tiles' outputs patched to 20 ps
  (flow/strip/tile_loads_patch.tcl; 244 endpoints, 274 BUFx2).
- repair_timing -hold to 8 ps (146 buffers, 103 seconds), then the hold patch to 12 ps (213 BUFx2). Given 15 ps, in
  a first start of this round, repair_timing -hold stood on the log port buffer's main_data[61] at 8.2 ps from its
  420th iteration and was stopped at 960: with the port budgets read as signoff reads them, those inputs have no
  more hold to give while setup at SS is met.
- repair_design at a 20% slew margin (83 buffers in 108 nets), with the channel nets held from it.
- The channel's nets routed through lanes as wide as the channel: M7 for the 48 nets whose pins lie 160 um apart or
  more, M4 and M5 for the rest. A first version of the lanes, which reached 5 um over either tile and left the
  middle's other guides in place, stopped detailed routing with DRT-0229 (a guide on M2 with nothing to join), as
  did a start with no M7 lane at all (eco6, stopped after that); with every guide inside the middle cut away, the
  router ran. Detailed routing stopped once on DRT-1231 (a queue flop's SI in the log merger), routed again, and
  ended with 295 violations, unchanged from its 7th iteration to its 64th: 93 near x = 950 to 1,000 um in the band
  under tile 4's pins, where repair round 4 had its 324, and 21 on net15647 on M7 at x = 775.904 um, 0.256 um from
  the VDD strap, each a V6 cut-spacing miss against the strap's vias.

Signoff's slack and electrical groups on the round (``--only slack,electrical``, out build/signoff/strip-r5):

.. list-table::
   :header-rows: 1

   * - Class
     - repair round 2 (strip-signoff-4)
     - repair round 4 (strip-r4)
     - repair round 5 (strip-r5)
   * - Setup, func SS
     - -18.0 ps (25 endpoints)
     - +0.45 ps
     - -2.7 ps (3 endpoints, log_ready into main_data[80])
   * - Hold, worst
     - +4.9 ps
     - +8.2 ps
     - +2.4 ps
   * - Slew pins over, SS / TT / FF
     - 5 / 3 / 2, worst 398 ps
     - 7 / 3 / 0, worst 331.5 ps
     - 0 / 0 / 0
   * - Detailed route violations
     - 0
     - 675
     - 295

M7 through the channel clears the slew. What is left is routing: the band under tile 4's pins, where both rounds
that added hold buffers in front of the tiles' output registers failed to route, and one net beside the channel's
VDD strap. A round 7 started at the end of the session takes the tile-output patch out (its margin at 0) and keeps
the M7 lanes 0.3 um off the supply straps (flow/strip/eco_channel.tcl, STRIP_CHANNEL_STRAP_GAP); its detailed
route (variant eco7, ``FLOW_OPTIONS="STRIP_TILE_OUTPUT_HOLD_MARGIN=0"``) ended with 214 violations, 108 of them
between x = 900 and 1,000 um in the band and one left in the channel or the AHB rows, so the tile-output patch is not
what crowds the band under tile 4; its signoff groups were not run. Repair round 2 stays the strip's final database (build/flow/strip/results/asap7/strip/eco
again; round 4 is in eco4), since it is the one that routes clean and that the whole run judged.

What a clean ``make signoff`` will not repeat exactly
------------------------------------------------------

The flow's files changed while this build ran, each change recorded above; a clean build from the current commit
differs from strip-route-5 in three places:

- The strip's first placement ran on views of the tile's placement and was then redone from synthesis on the views of
  its global route (make took the newer views for a reason to rebuild); a clean build starts on the global-route
  views, as the redone one did.
- The clock-leaf copies after the tree looked at leaf nets only (3 copies); the committed script takes every net of
  the tree builder's, so a clean build also copies clknet_4_3_0_clk_ahb's driver at the tree, where this build did it
  in the balance round.
- The 15 ps of hold uncertainty at the tile's clock pin reached the balance and repair rounds, not the placement,
  tree and global route of this build.

The final views' dates were set back by hand to before the strip's synthesis, so that the final stages could read
them without a rebuild; the target both-levels now does the same.

Hand-off views not rebuilt
--------------------------

``make handoff`` was started on the final databases and stopped twice: its strip inputs are one grouped target whose
recipe runs strip-views, which makes strip-final first, and ORFS took the strip's global-route hook
(flow/strip/global_route.tcl, changed in comments only since the route) for a reason to route the base strip again.
Stopping make while it built that grouped target deleted the repair round's 6_final.odb and 6_final.v; both were
written again from the round's unchanged 6_1_fill.odb by the flow's final report step (do-6_report for the eco
variant, 5 minutes), whose SPEF came out byte for byte the same size as the one signoff read (74,032,609 bytes). The
hand-off views in build/handoff and the figures in doc/integration.rst therefore still come from strip-route-3's repair
round; they are to be rebuilt with the next whole run. The hazard is listed: the hand-off runs the flow whenever a
hook file is newer than a stage, whatever its content.
