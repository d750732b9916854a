Release run 2: make signoff on release run 1's build folder, with SLVT on the paths from log_ready
====================================================================================================

The second ``make signoff`` in the clean clone of release run 1 (/tmp/release, build folder
/var/cache/khujand-release-build), which keeps the stages whose stamps hold the hash of their sources
(flow/stage_hash.sh). Times are UTC, 2026-12-25. Slack in ps; SS is the slow corner, FF the fast.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Commit
     - What ran
     - Outcome
   * - 161f075 (from 08:38)
     - ``nice make signoff``: both-levels and the balance round kept (stamps at 76320f1f2dfc4957); the repair
       round and the swap run again, since their stamps held part 3's whole-tree hash
     - repair round done 09:50, swap done 09:58. The repair round's summary equals part 3's of release run 1
       (212 route violations after the first route, 0 after the new session's; setup -6.4 ps (10) at SS, hold
       -11.6 ps (4) at FF): the stage repeats at a fixed thread count.
   * - 6120b7c (pulled into the clone at 09:55, before the log_ready round started)
     - the log_ready rounds with log_ready's fanout in SLVT, SLVT patch buffers and the AHB output registers'
       patch; strip-eco-log started 09:58 at sources 497a7bde2d87d5f3
     - see below

Why SLVT on the paths from log_ready
------------------------------------

On release run 1's swap (vt), the paths from log_ready into the log port buffer had too small a window between
setup at SS and hold at FF for flat timing, which reads their hold 17.2 ps worse than the strip does
(runs/strip-route-6.rst). The window is read here as setup at SS + 1.85 x hold at FF, since an SLVT BUFx2 costs
about 1.85 ps of setup at SS for each ps of hold at FF: 1.67 and 1.68 for its rise and fall at one slew and load
of the kit's tables, times 1.105 for the late and early 5% derates. Per endpoint, on that database, in test sessions (openroad, the round's own
parasitics: global-route estimates for changed nets, the extracted SPEF elsewhere; not committed):

.. list-table::
   :header-rows: 1

   * - State
     - Least window
     - Endpoints under 24 ps of hold
     - Endpoints under 17.5 ps of hold or under 0 of setup
   * - vt as routed
     - 31.8 (main_data[86]: setup -5.2, hold 20.0)
     - 98 of 133
     - 29
   * - the 291 RVT and LVT gates on the setup paths under 60 ps moved to SLVT
     - 82.2 (main_data[79]: setup +79.5, hold +1.5)
     - 131
     - 119

The paths' RVT gates at slow slews take 2.5 to 3.3 times their FF delay at SS (hold24900: 81.5 ps at SS, 32.1 ps
at FF; OA21x2_ASAP7_75t_R 36.0 and 11.3 ps), so moving them to SLVT gives back far more setup than it takes hold,
and SLVT buffers then give the hold back at a lower cost in setup.

The round (flow/strip/log_ready.mk, flow/strip/log_ready_patch.tcl) does this in two phases of one session:
before the parasitics are read it moves every plain gate behind log_ready, up to the registers, to SLVT
(slvt_in_fanout in flow/common/hold_patch_branch.tcl; a cell replaced after the parasitics stops the estimator
with EST-0104, seen in the test sessions); before repair_timing -hold it patches each endpoint's branch with
SLVT BUFx2 to 24 ps of hold at a 10 ps setup floor, as before.

A test of the whole round on release run 1's vt (variant lrx, three threads, stopped in its detailed route)
and the round in this run gave the same figures: 307 of the 350 gates behind log_ready to SLVT, no setup
miss left for repair_timing -setup, 131 endpoints under 24 ps patched to 24 ps or more with 429 SLVT BUFx2
(105 of them in front of a pin before the endpoint), none left under the margin.

The AHB slave's output registers
--------------------------------

hreadyout_q and hresp_q stand in the AHB rows at the channel's north end, where clk_ahb arrives 121 ps after the
slave's other registers at FF. The repair round had mended hold on their D and the removal checks from rst_ahb_n
to +12 ps on its estimates and its route left -11.6 ps. The round now patches every path launched by clk_ahb into
them to 35 ps on its estimates. In lrx, buffers on the D paths' branches gained about 1.6 ps each, since the
D has several startpoints (hreadyout_q's D at 1.7 ps with 6 buffers an endpoint, 9.9 ps with 12), and a buffer in
front of D was refused (RSZ-3017), since the D nets cross the channel and eco_ahb.tcl holds them from the
repairs. With the D nets released for the patch's own buffers, which stand at the registers, the round took all
four endpoints (D and the set or reset pin of each) to 35 ps with 14 BUFx2, none left.

Results
-------

First log_ready round (lr), from the swap (vt), 09:58 to 12:04, from its own report (6_0_eco.rpt: figures on the
extracted parasitics before the repairs, then with the changed nets estimated, then on the extraction of its
route):

.. list-table::
   :header-rows: 1

   * - 
     - before the repairs (after the SLVT swap)
     - repaired (estimates)
     - routed and extracted
   * - setup at SS
     - +18.1
     - +18.1
     - +18.1
   * - hold at FF
     - -11.5 (34 endpoints)
     - +6.6
     - +6.3
   * - slew and load pins, SS and FF
     - 0
     - 0
     - 0

443 cells added, 307 resized, 1,007 nets routed again. Its first detailed route stopped with DRT-1231 at
main_data[71]/SI of the log port buffer, the second ended with 117 violations after 82 minutes on 12 threads, and
the route in a new session (eco_reroute.tcl) cleared them in 36 minutes. The flow's final report reads setup at
SS +18.12 ps.

Checks on lr (by hand, while the second pass ran): ``signoff run signoff/strip.toml -D
strip_results=build/flow/strip/results/asap7/strip/lr --only slack,electrical`` gave PASS for both (setup +22.3 ps,
hold +6.6 ps; 13 of 13 electrical items). ``make flat-timing`` on lr (FLAT_DIR /var/cache/flat-lr) failed in func:

- at SS, setup -70.8 ps (TNS -187.1 ps) on five scan inputs into tiles 2, 3 and 7 (scan_in[28], [21], [20], [62],
  [27]), which the strip reads at +18.0 ps and more. On scan_in[28], BUFx2 drivers on nets of 107 and 127 um (the
  port buffer input102 and the repair round's hold_patch_eco_9725175, which hold_patch.tcl puts at the tile's
  origin) leave 240 ps of slew at the tile's pin, and the tile's own first scan buffer (hold14107) takes 117.5 ps at
  that slew; the tile's timing view does not show that. Their hold at FF at the strip is 96 ps or more. Hold at SS
  passes (+20.4 ps), skew 70.8 ps.
- at FF, hold -3.0 ps on main_valid of the log port buffer from log_ready, and +3.4 ps on main_data[56]: the lr
  route took some of the 24 ps that the patch gave (the second pass had 18 endpoints under 24 ps to patch). Setup
  +192.8 ps, skew 62.8 ps.
- shift mode: at SS setup +5,659.8 ps and hold +20.4 ps (pass); at FF hold -1.6 ps on the same main_valid (fail),
  then +2.5 ps on the band's record stages from tile 7's record buffer.

``signoff run signoff/strip.toml -D strip_results=build/flow/strip/results/asap7/strip/lr --only
size,placement,routing,power,slack,exceptions,record`` (/var/cache/signoff-lr-record): the five checks pass, and
record passes 12 of its 13 figures against runs/signoff.csv (cell area 6,376.4 um2 against 6,346.2; wire length
866,340 um against 864,631; setup +22.3 ps and hold +6.6 ps against +4.2 and +1.9, within 2% of the period). It
fails power_mw, 25.0 against 1,051.8 mW. This run left the bench and the gate-level simulations out; that the power
check took a different activity for that reason is likely but was not checked, and a whole run is needed to judge
the figure.

Restart from the first log_ready round (0510b71)
------------------------------------------------

The second pass (lr2, started 12:03) was stopped at 12:23, before its route: its first phase had patched the
18 endpoints under 24 ps with 20 SLVT BUFx2 and nothing at the AHB registers. Since the fix below is in the log
round's first phase, that round and those after it run again; ``make signoff`` was started again at 0510b71 at
12:24 and kept both-levels, the balance and repair rounds and the swap.

The fix: in the round's first phase, each buffer of drive 4 or less that drives a net of over 60 um (half the
perimeter of its pins' box) into a tile's input, and such a buffer that drives the input of one, goes to BUFx6f
of its own threshold voltage (strip_tile_input_drivers in flow/strip/log_ready_patch.tcl); the round's hold repair
follows. On release run 1's swap that is 125 buffers.

First log_ready round again (lr, 0510b71), 12:24 to 13:32: 307 gates to SLVT and 125 tile-input drivers to BUFx6f in
the first phase; 131 endpoints from log_ready patched with 431 SLVT BUFx2 and the AHB output registers' 4 endpoints
with 14 BUFx2, none left under the margins; 445 cells added, 432 resized, 1,250 nets routed again. Its first
detailed route stopped with DRT-1231 (main_data[71]/SI again), the second ended with 143 violations, and the route
in a new session cleared them in 17 minutes.

.. list-table::
   :header-rows: 1

   * - 
     - before the repairs
     - repaired (estimates)
     - routed and extracted
   * - setup at SS
     - +65.3
     - +28.3
     - +25.9
   * - hold at FF
     - -11.5 (34 endpoints)
     - +6.6
     - +2.6
   * - slew and load pins, SS and FF
     - 0
     - 0
     - 0

The second pass (lr2) started at 13:32: its first phase found nothing more to swap or resize, and patched 11
endpoints from log_ready under 24 ps with 11 SLVT BUFx2 and 2 AHB endpoints under 35 ps with 3 BUFx2 (14 cells,
27 nets routed again).

``make flat-timing`` on that first round (lr at 0510b71; FLAT_DIR /var/cache/flat-lr2): func at SS passes (setup
+6.2 ps, hold +20.4 ps, skew 77.5 ps): the tile-input drivers' fix cleared the scan-input misses. Shift passes at SS
(setup +5,613.5 ps, hold +20.4 ps) and at FF (hold +1.2 ps, on scan_in[65]). Func at FF fails hold by 0.1 ps on
scan_in[65] into the log merger's queue (u_spine.u_log_merger.g_tile[2].u_queue.entry[0][38], at SI), then +1.2 ps on
scan_in[66]; setup +198.6 ps, skew 70.8 ps. Flat timing reads every clk_core input's hold about 17 ps worse than the
strip, and only log_ready's paths had the patch: on the second pass's database the strip reads 13.1 ps on
scan_in[65]'s endpoint, and three endpoints from the scan inputs into the spine under 24 ps.

The second pass (lr2) ended at 13:59 (setup +21.1 ps at SS, hold +2.6 ps at FF on its extraction; route clean). The
guarded swap (lrvt) had started when the chain was stopped at 14:04.

Restart from the first log_ready round again (0367461)
------------------------------------------------------

The round's hold patch now covers the scan inputs' paths into the spine's registers too, to the same 24 ps (the
tiles' scan inputs stay out: the strip reads their hold at the tile's pin with 15 ps more uncertainty, and a buffer
for a tile's pin would stand at the tile's origin). ``make signoff`` started again at 0367461 at 14:04 and kept
every stage up to the swap; the first log_ready round, the second pass, the guarded swap, the views, the hand-off and
the checks follow. Flat timing on the old second pass (lr2) was started beside it (FLAT_DIR /var/cache/flat-lr2b).

Flat timing on the old second pass (lr2 at 0510b71; FLAT_DIR /var/cache/flat-lr2b): every session passes but func at
FF, which misses hold by 0.3 ps on scan_in[65] into the log merger's queue, then +1.0 ps on scan_in[66] and +2.6 ps
on the band's field and record registers; setup at SS +6.2 ps, shift hold at FF +2.5 ps. The paths from log_ready
no longer bind (main_valid, -3.0 ps on the first round, was patched by the second pass). The first round at 0367461
patched the three scan endpoints under 24 ps with 3 SLVT BUFx2 (448 cells added, 432 resized, 1,256 nets routed
again).

The first round at 0367461 ended at 15:15 and is stamped (de63c678faccaf01): setup +29.3 ps at SS and hold +2.6 ps at
FF on the extraction of its first route (163 violations after 64 iterations; the new session's route cleared them in
20 minutes). The second pass started at 15:15 and was stopped with the session; no flat timing was read on this
round.
