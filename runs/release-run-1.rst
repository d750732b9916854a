Release run 1: make signoff from a clean checkout, through the strip's threshold-voltage swap
=============================================================================================

The first ``make signoff`` from a clean clone with an empty build folder (clone at /tmp/release, build folder
/var/cache/khujand-release-build). It did not reach the log_ready rounds' end: it found a fault in the chain's
resumption (fixed, fecf96f), it showed that a clean chain leaves the strip's log_ready paths with less room than
strip-route-6 had, and it was stopped in the first log_ready round so that the chain could go on under per-stage
stamps (63e1ca5). No signoff run and no check of the release kind ran. Times are UTC, 2026-12-25.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Part, commit
     - What ran
     - Outcome
   * - 1, 0b97caa (00:08 to about 01:50, stopped with its session)
     - tile synthesis to routing and its report; the tile's swap; the strip to its tree on the tile's global-route
       views
     - tile routed in 42.5 minutes; its synthesis netlist and routed 6_final.v equal (md5) those of the signed-off
       tile (tile-signoff-5), global-route wire length equal (624,355 um). The swap stopped in its final report.
   * - 2, 0b97caa (02:20)
     - ``make signoff`` again, same build folder
     - both-levels failed at 02:24: tile-views found no 6_final.gds for the tile's variant vt. The swap's stage
       had written 6_final.odb at the start of its final report and stopped there; the ECO stages took an earlier
       variant for done when its 6_final.odb was there, so the swap was not run again.
   * - 3, fecf96f (02:37 to 06:15)
     - the stages now take an earlier variant for done only by its 6_final.gds, the last file a stage writes
     - tile swap again (its 6_final.v equal, md5, to the signed-off tile's); strip routed and reported
       (both-levels done 03:52); balance round done 04:19; repair round done 05:33; swap done 05:40; first
       log_ready round stopped at 06:15 in its detailed route, by hand (below)
   * - 4, 63e1ca5 (from 06:15)
     - each stage stamped with the hash of the sources that it reads (flow/stage_hash.sh)
     - both-levels done 06:20 (ORFS kept its finished steps; the tile's views written again); the balance round,
       repair round and swap run again from 06:20, since their stamps held the whole-tree hash of part 3

Strip, stage by stage
---------------------

All figures from the stages' own reports (6_0_eco.rpt summaries, 5_1_grt.log, 5_2_route.log, 6_finish.rpt) in
the release build folder. Slack in ps; SS is the slow corner, FF the fast.

.. list-table::
   :header-rows: 1

   * - Stage (variant)
     - Setup at SS
     - Hold at FF
     - Slew pins SS / FF
     - Route
   * - routed (base)
     - -6.55 (final report)
     - not read
     - not read
     - global route 0 overflow, 932,066 um; detailed route 39 minutes, 0 violations
   * - balance round (balance), after its route
     - -6.6 (1)
     - -19.3 (27)
     - 72 / 48
     - 0 violations, 21 minutes on 12 threads
   * - repair round (eco), estimated after repair
     - -66.1 (2)
     - +12.0 (0)
     - 6 / 1
     - 
   * - repair round (eco), after its route and the route in a new session
     - -6.4 (10)
     - -11.6 (4)
     - 0 / 0
     - 212 violations after the first route (46 minutes, DRT-1231 once), 0 after eco_reroute.tcl (21 minutes)
   * - swap (vt)
     - -5.9 (4)
     - -11.5 (4)
     - 0 / 0
     - no wire changed: 67 gates to SLVT, 98 swaps taken back for hold at FF under 5 ps

strip-route-5's balance round, which strip-route-6 started from, read -34.4 ps (12 endpoints) at SS and -18.1 ps
(64) at FF after its route; this run's reads -6.6 ps (1) and -19.3 ps (27). strip-route-6's repair round and swap ended at +23.8 ps at
SS and +2.4 ps at FF; this run's at -5.9 ps and -11.5 ps.

What the swap left
------------------

From a session on the swap's database and extracted parasitics (report_checks at SS and FF):

- Hold at FF, -11.5 ps: the AHB slave's output registers hreadyout_q and hresp_q (D, and the asynchronous set
  and reset from rst_ahb_n). Their clk_ahb arrives at 248.3 ps at FF against 126.9 ps at the slave's state
  registers: they stand in the AHB rows at the channel's north end. The repair round had mended them to +12 ps on
  its estimates; the route took about 23 ps back, on paths through the channel nets, which each round routes again
  through their lanes after the repairs (flow/strip/eco_channel.tcl). The first log_ready round, at a hold margin
  of 0 for every path but log_ready's, mended them again to +0.8 ps on its estimates (6 buffers); it was stopped
  before its route.
- Setup at SS, -5.9 ps: main_data[111], [86], [102], [98] of the log port buffer, from log_ready. The first
  log_ready round's setup repair took them to +8.1 ps (one cell to SLVT) on its estimates.
- The log_ready paths into the log port buffer. The first log_ready round found 115 endpoints under 24 ps of hold at
  FF, patched 106 with 155 BUFx2 and left 29 under the margin, the worst main_data[2] at 12.6 ps, on its estimates.
  Flat timing reads these paths 17.2 ps worse than the strip (runs/strip-route-6.rst), so main_data[2] would read
  about -4.6 ps flat.

Why the log_ready paths have less room than in strip-route-6
------------------------------------------------------------

For each of the 133 endpoints from log_ready, setup at SS and hold at FF on the swap's database: 50 endpoints under
20 ps of hold, 12 of them under 20 ps of setup as well; the smallest setup + 2.3 x hold (a BUFx2 here gives about
2.3 ps of setup at SS for each ps of hold at FF) is 40.8 (main_data[86]: setup -5.2, hold 20.0). Reaching 20 ps of
hold with setup kept at 0 needs 46 at that ratio, so buffers alone cannot close these endpoints for flat timing.
The same session on strip-route-6's swap (the signed-off chain's vt) reads 88 endpoints under 20 ps of hold, none of
them under 20 ps of setup, and a smallest setup + 2.3 x hold of 56.7 (main_data[50]: setup 44.5, hold 5.3).
main_data[2] reads 84.8 and 7.7 there (102.5), 11.3 and 16.7 here (49.7).

Two causes, read on main_data[2]'s paths:

1. The repair round's hold buffers sit on the trunk from log_ready, before it fans out: hold24897 after the NOR2
   that gates log_ready (43.9 ps at SS, 16.3 ps at FF) delays every path from log_ready; hold24900 (five loads;
   81.5 ps at SS, 32.1 ps at FF) five of them. In strip-route-6's swap, main_data[2] read +84.8 ps of setup at SS;
   here +11.3 ps.
2. The clock side of these paths. The input delay on log_ready counts from the port budgets' reference register
   (u_band.g_side[0].u_fields.rdata_q[8], at the strip's mean arrival), whose clock arrives at 968.4 ps late at SS
   and 600.7 ps early at FF; the port buffer captures at 844.6 ps at SS (early) and 698.6 ps at FF (late). Most of
   these 124 and 98 ps is the SDC's 5% derates, early and late, on clock insertions of about 900 ps at SS and
   610 ps at FF, for which an input path gets no common-path credit. The port buffer's own clock differs from the
   reference register's by 8 ps at SS (960.1 against 968.4 ps, late) and 14 ps at FF (614.9 against 600.7 ps,
   early), and from the mean of the centre's 4,684 registers by -4.2 and -2.6 ps on average: the centre's tree
   tracks across corners. strip-route-6 had the same structure with 11 ps more room at FF (capture 649.9 against
   reference 563.0 ps at FF, 808.2 against 928.1 ps at SS), which is about 25 ps of window at the ratio above.
   The derates' share is the same in every build; what differs between builds is cause 1 and these 11 ps.

A test of cause 1, in a session on the swap's database with the log_ready round's settings and no route (not
committed): taking out the nine shared hold buffers of repair_timing's with six loads or fewer let the patch bring
all but 8 of 116 endpoints to 24 ps, but the same session read 47 endpoints under 24 ps (worst 4.7 ps) after the
repair_timing -hold that follows the patch. Read right after the patch, before that repair, main_data[70], which
the patch had left at 24 ps or more, stood at -3.5 ps: the patch's own timing and the session's disagree by more
than 27 ps there. The cause is not settled (a likely one: nets that the patch edits keep their extracted parasitics until the
resizer estimates them again). Taking out every shared buffer, with any load, left an OR2x2 driving 14 loads at
554 ps of slew and setup at -147 ps.

A second test, started at 07:05 (variant ecox in the release build folder; the repair round's command with a
pre-hold script of its own, not committed): the repair round puts the log_ready branch patch (margin 24, setup floor
10, nets of four loads or fewer) before its repair_timing -hold, as it does the tiles' outputs, so that the repair
finds those endpoints done. On the round's estimates: 128 endpoints under 24 ps, 127 patched with 216 BUFx2, 32
left under 24 ps (worst main_data[60] at 9.7 ps); repair_timing -hold then put in 194 buffers and the endpoint
patch 256. Its first detailed route stopped with DRT-1231 (main_data[33]/SI of the word buffer), as the repair
round's did; the second ended with 576 violations after 57 minutes, and the route in a new session was not run.
On the round's own extraction of that route: setup -4.4 ps at SS (5 endpoints) against -6.4 ps (10) in the
repair round of part 3, hold -11.6 ps at FF (4) as there. The log_ready endpoints' windows were not read on it.

Status and next steps
---------------------

- The chain at 63e1ca5 goes on from the balance round; the repair round and swap repeat part 3's (the same sources
  and thread counts). The log_ready rounds, with the settings of strip-route-6, will not give flat timing a pass on
  this database (above).
- The window is bounded mostly by the derates on the long clock insertion (cause 2), the same in every build, so
  the log_ready rounds have to keep the repair round's trunk buffers from eating it (cause 1): a patch that puts
  the hold delay on each endpoint's branch, with a timing view that agrees with the session's (the test above
  shows it does not yet), or a repair round that leaves the paths from log_ready to the log_ready rounds.
- The AHB output registers' hold needs a margin in the rounds after the repair round, or a route of the channel
  nets that the repairs can estimate.
