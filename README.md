# Khujand-TSE

Khujand-TSE is the trapping-set capture and replay strip of an LDPC error-floor emulator. Eight identical decoder tiles
(one hardened tile, tse_tile, placed eight times) sit in a row above a spine band. Each tile draws channel noise from a
64-bit frame seed, decodes a 1,024-bit QC-LDPC frame with layered offset min-sum on a programmable 4 x 32 base matrix of
32 x 32 circulants, and captures the frames that still fail at the iteration limit into a record and an occurrence
table indexed by a CRC-32 signature. Replay decodes a captured seed again over a list of noise scales and reports the
smallest scale that still lands in the same trapping set. The spine (in tse_strip) holds the AHB-Lite register port,
job dispatch and a 128-bit log port toward the LPDDR5X controller. It is built on ASAP7 with OpenROAD-flow-scripts at
1.067 GHz, after the memory release that withdrew the 256 x 64 SRAM: 18 macros a tile, 144 in the strip.

## Status

The strip is not signed off on its present RTL, and release 1.0 has not been made.

- The tile is signed off. Its whole `signoff run` gives SIGNOFF PASS tile (tile-signoff-5 on tile-vt-1: setup
  +4.3 ps, hold +8.7 ps, IR drop 0.73%, DRC 0), and again in release run 4 (29 passed, commit 622e6a6).
- The strip's RTL changed after the freeze for two defects of the AHB port (runs/rtl-changes.rst). The clk_ahb logic
  takes both resets through synchronizers that assert and release on clk_ahb, and the register crossing sends a
  request to the core side three clk_ahb edges after taking it, only if rst_ahb_n was high at the take edge and the
  edge after it. The present RTL passes its bench (twelve runs, among them core_reset_edge and the ahb_reset_cut
  trials), coverage and mutants (dev-covmut28) and the crossing check on its synthesized netlist (xcheck-28).
- The last signed-off strip is strip-route-6's final variant lrvt (strip-signoff-6 at commit 4dd0221, SIGNOFF PASS
  strip, 29 checks). Its RTL is the one before both changes, so it still has both defects. Its database came from
  the committed stages run one by one on an earlier build folder, not from one `make signoff`. The strip's figures in
  the table below are from that layout.
- Release run 4 (runs/release-run-4.rst) laid the strip out on the present RTL with one `make signoff` at 622e6a6.
  Flat timing, scan shift through all 68 chains and the floorplan check passed on it. The strip's signoff run failed
  one of the 26 checks it reached, electrical (one slew pin at 323.1 ps against 320 ps at SS), and was stopped before
  DRC. The slew swap that now ends the
  guarded swap stage (flow/strip/slew_swap.tcl) took that pin to 319.5 ps in a by-hand run of that stage. That build
  folder was lost with a change of machine before its signoff run.
- Release run 5 (runs/release-run-5.rst) is one `make signoff` from a clean checkout at c12c432. Every flow stage
  ran in one session and repeated release run 4's figures, with the slew swap now inside the chain. The tile's
  signoff run gives SIGNOFF PASS tile (29 passed). On the final strip the floorplan check passes (20 of 20), flat
  timing passes in func and shift (setup +6.2 ps at SS, hold +0.5 ps at FF, clk_core skew 87.7 ps at SS and 98.1 ps
  at FF), scan shift passes through every chain of both levels, and the four-state checks pass. The strip's signoff
  run had passed 28 checks, electrical, slack, LVS and IR among them, when the session stopped before its DRC. Its
  verdict and the targets check are still to run.

![Routed strip](runs/strip-route-6-lrvt.png)

Routed strip (run strip-route-6, final variant lrvt, on the RTL before the changes): eight tiles above the 27 um spine
band, the centre's logic in the middle of the band, and the AHB rows at the north end of the channel between tiles 3
and 4.

![Routed tile](runs/tile-route-3.png)

Routed tile (run tile-route-3; its swap round tile-vt-1 changed no shape but the implants of 25 cells): the
posterior and V2C register-file stacks at the top left, the six 128 x 64 SRAMs in two columns at the east, pins on
the south edge.

## Targets and results

The strip's figures are from strip-route-6 (commit 4dd0221), whose RTL is the one before the changes for the AHB port.
They show what the flow reached on that RTL and are not a sign-off of the present strip.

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

- No strip of the present RTL is signed off (Status).
- The AHB channel's M7 lanes (flow/strip/eco_channel.tcl) start at the tiles' edges. Every routed ECO round leaves two
  M6 shorts between net47 and tile 3's edge, so each round ends with a reroute in a new session
  (flow/common/eco_reroute.tcl, 40 to 46 minutes on 12 threads), which obstructs M7 along that edge and clears them.
  The rounds' own routes stop after 12 iterations for this reason.
- The log_ready rounds hold the AHB channel's buffered nets from their repairs, so a slew miss on such a net is left
  to the slew swap. In release run 4 that left 0.5 ps of slew margin on wire10825/A (154 um of M5 up the channel). A
  repeater half-way, or the net on an M7 lane, would give more at the cost of a routed round.
- On release run 4's final strip, ORFS's final report read hold -2.3 ps at FF on scan_in[22] into tile 2, where the
  rounds' own report read +3.6 ps and the strip's signoff run passed every slack item. The rounds read the
  extracted SPEF with -corner at each corner, while ORFS's final report reads it once. The sign-off command's notes
  on closing give that difference as a cause of a fast-corner hold gap of that size. It was not tested here.
- A net whose global route misses a load (RSZ-0074 in repair_design) is held from the log_ready round's repairs
  (flow/strip/log_ready_patch.tcl) and gets no repair in that round.
- After DRT-1231 a repair round's second detailed route in the same session reports violations that a new session
  does not find, so the round relies on its reroute in a new session.
- The repair round's hold patch (flow/common/hold_patch.tcl) puts a buffer for a tile's pin at the tile's origin,
  far from the pin, which makes the scan nets into the tiles long.
- Global routing leaves M7 no capacity over the tiles, so the AHB port enters in the channel between tiles 3 and 4
  (its pins stay on the north edge). The router reserves the layer just above a block's highest obstruction, which
  is the strip's top routing layer here (runs/strip-m7-capacity.rst).
- The AHB rows at the channel's north end hold the AHB port's decode gates and output inverters besides its buffers,
  which the specification allows. An exclusive region that kept them out stopped the detailed placer (DPL-0400). The
  floorplan check refuses any other logic there.
- `make signoff` builds the strip through its clock tree on the views of the tile's global route while the tile is
  routed, and routes it and runs its ECO rounds on the tile's final views (both-levels in flow/flow.mk).
- The flow stages took 5 h on the machine of release run 5 and about twelve hours on release run 4's. The strip's
  signoff run took 2 h 15 min on the second, and on the first had reached its 28th check, before DRC, after 24
  minutes.
- Thin margins on the last signed-off databases: the strip's setup at SS +4.2 ps and hold at FF +1.9 ps
  (strip-signoff-6), flat hold at FF +0.6 ps in func and +1.3 ps in shift (flat-lrvt2). On release run 4's strip, flat
  hold at FF was +0.5 ps and clk_core skew at FF 98.1 ps against 100 ps.
- Mutant survivors are listed with their reasons in doc/verification.rst (tile 29 of 30 killed; strip 28 of 30 on
  the present RTL, run dev-covmut28 at 33f589b).
- The review's equivalence proof (S9) and two-stage read comparison (S10) rerun as `make review-s9` and
  `make review-s10`, each with a failing copy (`review-s9-fails`, `review-s10-fails`).

## Scripts outside make signoff

These stay in the tree for reuse and run neither in `make signoff` nor in CI.

| Target | Script | What it does | Last run, commit |
|---|---|---|---|
| `make -f flow/flow.mk tile-eco` | flow/tile/eco_skew.tcl | useful skew on the tile's frame counter | tile-eco-1, cc473c7 (left 30 spacing faults on clock nets, runs/tile-route-3.rst) |
| `make -f flow/flow.mk strip-eco-hold` | flow/common/eco.tcl at STRIP_HOLD_MARGIN | a hold round on the routed repair round | strip-hold-1, 3227a74 (did not converge at 30 and 25 ps, left 323 route violations at 17 ps, runs/strip-route-3.rst) |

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
  strip's views, each with its output in build/stamps/CHECK.log. The flow stages took 5 h in release run 5,
  and the strip's signoff run after them is not yet timed on that machine, so a whole run takes most of a working
  session or more and runs outside CI. Each stage that ends well leaves a stamp in build/stamps with
  the hash of the sources it reads (flow/stage_hash.sh: every tracked file but doc/, runs/ and this README, and for a
  flow stage also the checks' files and those that a later stage reads first, such as the log_ready rounds'
  flow/strip/log_ready.mk); run again with the same build folder, it keeps each stage whose sources are unchanged and
  redoes the first changed one and all after it. It first dates each tracked file by its last commit
  (flow/restore_dates.sh), since ORFS judges its steps by date and a new checkout dates every file now.
  build/stamps/chain.log records each stage's start and end.

Documents: doc/plan.rst (the specification), doc/interface.rst (ports, registers, records, resets),
doc/design_review.rst, doc/verification.rst, doc/integration.rst. Run records are in runs/.
