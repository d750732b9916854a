# Khujand-TSE

Khujand-TSE is the trapping-set capture and replay strip of an LDPC error-floor emulator. Eight identical decoder tiles
(one hardened tile, tse_tile, placed eight times) sit in a row above a spine band. Each tile draws channel noise from a
64-bit frame seed, decodes a 1,024-bit QC-LDPC frame with layered offset min-sum on a programmable 4 x 32 base matrix of
32 x 32 circulants, and captures the frames that still fail at the iteration limit into a record and an occurrence
table indexed by a CRC-32 signature. Replay decodes a captured seed again over a list of noise scales and reports the
smallest scale that still lands in the same trapping set. The spine (in tse_strip) holds the AHB-Lite register port,
job dispatch and a 128-bit log port toward the LPDDR5X controller. It is built on ASAP7 with OpenROAD-flow-scripts at
1.067 GHz, after the memory release that withdrew the 256 x 64 SRAM: 18 macros a tile, 144 in the strip.

**Status: the strip is not signed off on its current RTL, and release 1.0 has not been made. The strip's RTL
changed after the freeze for issues 23 and 28 (runs/rtl-changes.rst): the clk_ahb logic takes both resets through
synchronizers that assert and release on clk_ahb, and the register crossing sends a request to the core side three
clk_ahb edges after taking it, only if rst_ahb_n was high at the take edge and the edge after it. The RTL passes its
bench (twelve runs, among them core_reset_edge and the ahb_reset_cut trials), coverage and mutants (dev-covmut28), and
the crossing check on its synthesized netlist (xcheck-28). Release run 4 (runs/release-run-4.rst) ran `make signoff`
on it through every flow stage (at 622e6a6: both levels, the balance, repair and swap rounds, both log_ready passes,
the guarded swap, the views and the hand-off). On that strip (variant lrvt) the tile's signoff run gives SIGNOFF PASS
tile (29 passed), the floorplan check passes (20 of 20), flat timing passes in func and shift (setup +6.2 ps at SS,
hold +0.5 ps at FF, clk_core skew 87.7 ps at SS and 98.1 ps at FF), and scan shift through all 68 chains passes. The
strip's signoff run failed one check, electrical: one slew pin, wire10825/A at 323.1 ps against 320 ps at SS, on an
AHB channel net that the log_ready rounds hold from their repairs (its slack, LVS, IR drop and 23 more checks passed;
it was stopped before DRC). The guarded swap stage now ends with a slew swap (flow/strip/slew_swap.tcl), which moves
that net's driver to SLVT and takes the pin to 319.5 ps with no wire changed. That stage, the views and the hand-off
were run again by hand on the same build folder (`make strip-swap-log`, `strip-views`, `handoff`), since
`make signoff` would first repeat both log_ready rounds, whose inputs did not change. The strip's signoff run, flat
timing, the simulations and the targets check on the new final database are next.
Release run 3 (runs/release-run-3.rst) built the strip on the RTL for issue 23 alone and is not the one to release. The tile's RTL did not change. The figures below, and those of the targets
table, come from the strip built before both changes (strip-route-6) and stand for the tile; for the strip they show
what the flow reached on the RTL before them.**

The tile's whole `signoff run` gives SIGNOFF PASS (tile-signoff-5, on tile-vt-1: setup +4.3 ps, hold +8.7 ps, IR
drop 0.73%, DRC 0). The strip's whole run gives SIGNOFF PASS strip, 29 checks (strip-signoff-6, commit 4dd0221, on
strip-route-6's final variant lrvt: repair round 8 routed again in a session of its own, the threshold-voltage swap,
two log_ready passes and a guarded swap): setup +4.2 ps at SS, hold +1.9 ps at FF, no slew pin over, IR drop 0.63% on
VDD and 0.56% on VSS, DRC on the merged GDS (624 drawn windows of 3,120), LVS and levels. Flat timing over both levels
passes in func and shift at SS and FF (flat-lrvt2: setup +6.2 ps at SS, hold +0.6 ps at FF in func and +1.3 ps in
shift, clk_core skew 82.7 ps at SS and 65.8 ps at FF). The targets check, scan shift through all 68 of the strip's
chains and the four-state check pass on these databases. RTL frozen at 84a6696, with the strip's change for issue 23
after it (runs/rtl-changes.rst).

These results come from the committed stages run one by one on the build folder of earlier sessions, not from one
`make signoff` on a clean checkout. The clean chain differs from strip-route-6 in its early stages (strip-route-6
reused strip-route-5's balance round) and, in release-run-1, came out with less room on the paths from log_ready:
its repair round put hold buffers on the trunk from log_ready, which took 44 ps of setup at SS from every path
from log_ready, while much of those paths' setup and hold window goes, in every build, to the SDC's 5% derates on
a clock insertion of about 900 ps at SS, for which an input port gets no common-path credit. Closing the log_ready
paths from a clean build is the work that the release waits for. `make signoff` now stamps each stage with the hash
of the sources that it reads, so that a change to a later stage redoes that stage and those after it, not the whole
chain.

What changed since strip-signoff-5: flat timing took the log port's reference register from the mean over both
levels' registers and read the paths from log_ready 17.2 ps worse than the strip does, so they failed hold at FF by
up to 9.4 ps. The binding endpoints' short (hold) and long (setup) paths part at their last gate, so the log_ready
rounds put each hold buffer in front of the pin on the hold path with the most setup slack
(flow/common/hold_patch.tcl, hold_patch_branch). The first pass rerouted the 74-load net that fans log_ready out and
lost 20 to 28 ps of hold behind it against its estimates; a second pass on the routed, extracted strip leaves nets of
more than four loads alone. The swap after them takes back any swap on a log_ready path under 20 ps of hold at FF
(runs/strip-route-6.rst).

![Routed strip](runs/strip-route-6-lrvt.png)

Routed strip (run strip-route-6, final variant lrvt): eight tiles above the 27 um spine
band, the centre's logic in the middle of the band, and the AHB rows at the north end of the channel between tiles 3
and 4.

![Routed tile](runs/tile-route-3.png)

Routed tile (run tile-route-3; its swap round tile-vt-1 changed no shape but the implants of 25 cells): the posterior and V2C register-file stacks at the top left, the six 128 x 64 SRAMs in
two columns at the east, pins on the south edge.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 937.2 ps | tile signoff: setup +4.3 ps, hold +8.7 ps at FF | tile-signoff-5 (rebuild of tile-signoff-4), db90f4b |
| | | strip signoff: setup +4.2 ps at SS, hold +1.9 ps at FF, func and shift, SS to FF | strip-signoff-6 on strip-route-6 lrvt, 4dd0221 |
| | | flat over both levels: setup +6.2 ps at SS; hold +0.6 ps (func) and +1.3 ps (shift) at FF | flat-lrvt2, 22ac089 |
| Throughput, workload run | 4.4 million frames/s or more | 4.4091 | signoff bench, tile-signoff-4 |
| Frame cycles at 10 iterations | 256 + 1,680 | 1,936 on every tile | bench |
| Capture, table, replay cycles | the model's pre-release figures | equal (101, 3, frames + 105) | bench |
| Noise accuracy | six sigma | tail within 0.9% of 2Q(t) up to 6.0 | model test |
| Coverage, lines and branches | 90% | strip 96.7% and 94.2%, tile 95.7% and 93.0% | signoff coverage, runs dev-covmut28 (33f589b) and verif-tile (bdc0f18) |
| Tile cells | 162,000 planned | 80,883 at synthesis, 91,518 routed | tile-signoff-4, tile-route-3 |
| Strip cells | 60,000 planned | 29,221 at synthesis; 41,654 placed after the ECO stage, fill, decap and taps apart | strip-signoff-6, check-targets |
| Noise lanes | 4 to 6 | 4 | tile-synthesis-lanes |
| Tile starting utilization | 52% | 51.9% (187.92 x 164.70 um) | check-targets on tile-vt-1 |
| Die area goal | tile 30,300 to 31,600 um2, strip 294,500 to 306,500 um2 | tile 30,950 um2; strip 1,550.0 x 193.9 um, 300,486 um2 | tile-signoff-4, strip-signoff-6 |
| Strip outline | about 8:1 | 1,550.0 x 193.9 um, 8.00:1 | check-targets on strip-route-6 lrvt, 4dd0221 |
| Channels between tiles | at most 10 um | 6.05 um | check-targets on strip-route-6 lrvt, 4dd0221 |
| SLVT share | at most 28% a level | tile 5.4%, strip 1.8% | check-targets on tile-vt-1 and strip-route-6 lrvt, 4dd0221 |
| Scan chains | 8 a tile, 4 in the spine | tile 8 x 1,722 to 1,723; strip 68 chains (64 x 1,722 to 1,723, 3 x 3,046, chain 67 of 107), scan shift passes | scan-shift-tile on tile-vt-1, scan-shift-strip on strip-route-6 lrvt |
| Static IR drop | 1.0% tile, 1.0% strip, 2% over both | tile 0.73% worst rail (tile-signoff-5); strip 0.63% VDD, 0.56% VSS (strip-signoff-6); both 1.25% VDD, 1.29% VSS (check-targets) | tile-signoff-5, strip-signoff-6 |
| Skew across the hierarchy | 100 ps | 82.7 ps at SS, 65.8 ps at FF | flat-lrvt2, 22ac089 |
| DRC and LVS | clean | tile 0 and pass (tile-signoff-5); strip pass on 624 drawn windows of 3,120, LVS pass (strip-signoff-6) | tile-signoff-5, strip-signoff-6 |

Timing figures rest on typical-only memory views with a 10% derate, so they are estimates. Misses stand in
signoff/pending with their causes.

RTL freeze: the RTL is frozen at commit 84a6696 (runs/rtl-changes.rst). Both levels were rebuilt from it, and from
here an RTL change needs a reason from a report, a review finding or a failing test.

## Open items

- In a test of the first log_ready round on release run 3's layout, detailed routing left two M6 shorts between an
  AHB channel net (net47) and tile 3's edge: the net's M7 lane from flow/strip/eco_channel.tcl starts at the tile's
  edge, and the router used an M7 track in that gcell over the tile, whose vias reach the tile's M6 obstruction. The
  round's route in the same session and a reroute in a new one kept them. eco_reroute.tcl now removes such a net's
  wires and obstructs the layer above along the tile's edge for its route, which routed that database clean
  (runs/release-run-3.rst). The lanes themselves still start at the tiles' edges, so every routed round in release
  run 4 met the shorts and needed its reroute (40 to 46 minutes on 12 threads). The log_ready rounds now stop their
  own route after 12 iterations (flow/strip/log_ready.mk), which saved about 35 minutes a round.
- The log_ready rounds hold the AHB channel's 85 buffered nets from their repairs, so a slew miss on such a net is
  left to the slew swap at the end of strip-swap-log (flow/strip/slew_swap.tcl). In release run 4 it took
  wire10825/A to 319.5 ps against 320 ps at SS: a margin of 0.5 ps, on 154 um of M5 from place15724 up the channel.
  A repeater half-way, or the net on an M7 lane, would give more, at the cost of a routed round.
- On release run 4's final strip, ORFS's final report reads hold -2.3 ps at FF on scan_in[22] into tile 2, while
  the rounds' own figures read +3.6 ps and the strip's signoff run passed every slack item (42 of 42) on that
  database; the two analyses' settings were not compared.

- The first log_ready round on release run 3's swap stopped in repair_design with RSZ-0074 (net15933's global
  route misses two of its loads by one routing cell). Re-opening the incremental global route after the round's
  resizing, and connecting such pins again, did not change it, so the round now holds such a net from its repairs
  (flow/strip/log_ready_patch.tcl); that net then gets no repair in the round (runs/release-run-3.rst).
- The repair round's second detailed route in the same session (after DRT-1231) still runs to its 64th iteration
  and reports violations that a new session does not find; the new session (eco_reroute.tcl) costs about 20
  minutes on 12 threads. Restarting the route in a new process straight after DRT-1231 would save the first one.
- The strip's hold round at a larger margin (`make -f flow/flow.mk strip-eco-hold`) stays out of `make signoff`: at
  30 and 25 ps it did not converge, and at 17 ps it left route violations (runs/strip-route-3.rst).
- The tile's useful-skew ECO round (flow/tile/eco_skew.tcl, tile-eco-1) left 30 spacing faults on clock nets it did
  not touch; the tile's setup path is met by the threshold-voltage swap instead, and the useful-skew round stays out.
- Global routing leaves M7 no capacity over the tiles, so the AHB port enters in the channel between tiles 3 and 4
  instead of over the tiles (its pins stay on the north edge). The cause is the router's rule for the layer just
  above a block's highest obstruction, which is the top routing layer here (the tile's abstract obstructs M1 to
  M6, the strip routes to M7), not a tool fault (runs/strip-m7-capacity.rst).
- `make signoff` builds the strip through its clock tree on the views of the tile's global route while the tile is
  routed, and its routing, final stages and ECO rounds on the tile's final views (target both-levels in flow/flow.mk),
  as strip-route-5 was built; strip-route-6 reused strip-route-5's balance round, so a clean run will not repeat
  strip-route-6 exactly.
- Release 1.0 (a `make signoff` from a clean checkout, then `signoff run --release`) has not been made. Release runs
  1 and 2 (runs/release-run-1.rst, runs/release-run-2.rst) built the strip on the RTL before issue 23 through its
  first log_ready round, and led to the SLVT moves, patches and driver sizing in the log_ready rounds (flow/strip/
  log_ready_patch.tcl): on release run 2 that round reached setup +29.3 ps at SS and hold +2.6 ps at FF, and flat
  timing on its earlier pass missed only a 0.3 ps hold that the round now patches. Their build folder did not
  survive the change of machine. Release run 3 (runs/release-run-3.rst) built both levels from nothing on the RTL
  for issue 23, and release run 4 (runs/release-run-4.rst) lays the strip out again on the RTL for issue 28, with the
  tile's results kept.
  The flow stages take about six and a half hours and the checks about two and a quarter, more than a working
  session, so the release needs the build folder to outlive the session in which the run starts. The repair round's
  hold patch (flow/common/hold_patch.tcl) puts a buffer for a tile's pin at the tile's origin, far from the pin; that
  made the scan nets into the tiles long, and is left as it is since every stage reads it.
- The AHB rows at the channel's north end hold the AHB port's decode gates and output inverters besides its buffers,
  which the specification now allows. An exclusive region that kept them out stopped the detailed placer
  (DPL-0400 in improve_placement, and a vector range error in check_placement without it), so placement is as before
  (runs/release-run-3.rst). The floorplan check refuses any other logic there.
- `signoff run --release` on the signed-off databases of the earlier build (tile-vt-1 and strip-route-6 lrvt; runs
  tile-release-preview and strip-release-preview at commit fecf96f, 2026-12-25) gives SIGNOFF PASS tile (29 passed)
  and SIGNOFF PASS strip (30 passed): the release bars add no miss there. These are previews, not the release,
  since those databases do not come from one `make signoff` on a clean checkout.
- A test that took the repair round's shared hold buffers off the log_ready trunk (not committed) left the patch's
  own timing and the session's later timing over 27 ps apart; the cause is open (runs/release-run-1.rst).
- Thin margins on the final databases: the strip's setup at SS +4.2 ps and hold at FF +1.9 ps (strip-signoff-6);
  flat hold at FF +0.6 ps (func, scan_in[15] into tile 1) and +1.3 ps (shift) (flat-lrvt2).
- Mutant survivors are listed with their reasons in doc/verification.rst (tile 29 of 30 killed; strip 28 of 30 on
  the RTL with the changes for issues 23 and 28, run dev-covmut28 at 33f589b, which keeps busy held low in the register
  crossing, which no test can tell apart since the change for issue 23, and a clock gate's test pin).
- The review's equivalence proof (S9) and two-stage read comparison (S10) rerun as `make review-s9` and
  `make review-s10`, each with a failing copy (`review-s9-fails`, `review-s10-fails`).

## Using the repository

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7 kit, Verilator, Icarus Verilog, KLayout and Python 3.

- `make ci` is the test command that CI runs (`.ci/run`): lock, the model's tests, signoff's lock, design, bench,
  coverage and mutants at both levels, the kit set-up test, the tile through placement with the tools' reports and the floorplan
  check, and `signoff run --early` on the placed tile and the synthesized strip.
- `make model-test` runs the reference model's tests, and `make cases` regenerates the testbench's expected data.
- Flow targets per level are in flow/flow.mk: `make tile-synth`, `tile-floorplan`, `tile-place`, `tile-cts`,
  `tile-route`, `tile-final`, `tile-views` and `tile-signoff`, and the same for the strip.
- `make signoff` rebuilds both levels from a clean checkout to GDS and views, ECO stages included (flow/eco.mk,
  flow/common/eco.tcl, eco_reroute.tcl and eco_swap.tcl: the tile's threshold-voltage swap, the strip's balance round,
  repair round, its route again in a new session where the round's route left violations, its threshold-voltage
  swap, the two log_ready passes, and the guarded swap with its slew swap), runs `signoff run` at each level, and then the project's own
  checks: scan shift through every chain (`make scan-shift-tile`, `scan-shift-strip`), the four-state reset
  simulation (`four-state-tile`, `four-state-strip`), flat timing across the levels (`flat-timing`), the targets
  that signoff does not measure (`check-targets`) and the strip's floorplan and pin check on its final database
  (`floorplan-check-strip`). Each check has a `-fails` target that runs it on a bad input. The tile's signoff run
  starts once both levels are built, beside the strip's ECO rounds, and the other checks run side by side after the
  strip's views, each with its output in build/stamps/CHECK.log. The flow stages take about six and a half hours on
  this machine and the checks after them about two and a quarter (the strip's signoff run), so a whole run takes
  longer than a working session and runs outside CI. Each stage that ends well leaves a stamp in build/stamps with
  the hash of the sources it reads (flow/stage_hash.sh: every tracked file but doc/, runs/ and this README, and for a
  flow stage also the checks' files and those that a later stage reads first, such as the log_ready rounds'
  flow/strip/log_ready.mk); run again with the same build folder, it keeps each stage whose sources are unchanged and
  redoes the first changed one and all after it. It first dates each tracked file by its last commit
  (flow/restore_dates.sh), since ORFS judges its steps by date and a new checkout dates every file now.
  build/stamps/chain.log records each stage's start and end.

Documents: doc/plan.rst (the specification), doc/interface.rst (ports, registers, records, resets),
doc/design_review.rst, doc/verification.rst, doc/integration.rst. Run records are in runs/.
