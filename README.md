# Khujand-TSE

Khujand-TSE is the trapping-set capture and replay strip of an LDPC error-floor emulator. Eight identical decoder tiles
(one hardened tile, tse_tile, placed eight times) sit in a row above a spine band. Each tile draws channel noise from a
64-bit frame seed, decodes a 1,024-bit QC-LDPC frame with layered offset min-sum on a programmable 4 x 32 base matrix of
32 x 32 circulants, and captures the frames that still fail at the iteration limit into a record and an occurrence
table indexed by a CRC-32 signature. Replay decodes a captured seed again over a list of noise scales and reports the
smallest scale that still lands in the same trapping set. The spine (in tse_strip) holds the AHB-Lite register port,
job dispatch and a 128-bit log port toward the LPDDR5X controller. It is built on ASAP7 with OpenROAD-flow-scripts at
1.067 GHz, after the memory release that withdrew the 256 x 64 SRAM: 18 macros a tile, 144 in the strip.

**Status: the tile is signed off; the strip is not.** The tile's whole `signoff run` gives SIGNOFF PASS
(tile-signoff-5, on tile-vt-1 rebuilt on a new machine, figure for figure as tile-signoff-4: setup +4.3 ps, hold
+8.7 ps, IR drop 0.73%, DRC 0). The strip's whole run on its new build gives SIGNOFF FAIL (strip-signoff-4, on repair
round 2 of strip-route-5): 25 checks pass, among them hold in both modes, IR drop (0.63% against 1.0%), DRC on the
merged GDS (624 drawn windows of 3,120), LVS and levels. Its clock slew and the tile abstract, open before, now pass;
their pending rows were stale in that run, which is why macros and clocks read as failed. Two items stay open: 5
slew pins at up to 398 ps on nets that cross the AHB channel on M3, and setup at SS 18 ps short on the log_ready
input path, which carries hold buffers that its port budget calls for. Flat timing over both levels passes skew (81 and 64 ps)
and misses hold at FF by 0.8 ps on three of the tiles' record outputs and setup by 2.3 ps on the same log_ready path;
the targets check, scan shift and four-state pass. A third repair round with no M3 in the channel and a stricter
hold patch (eco3) was no better (runs/strip-route-5.rst). RTL frozen at 84a6696. Each miss is in signoff/pending
with its cause.

Since then both causes were found and fixed in the flow, but no round with the fixes routes clean yet, so repair
round 2 stays the strip's final database. The repair round had chosen its port reference register before reading
the parasitics (10 and 15 ps off signoff's); it now reads the SDC after them, and signoff's setup on log_ready went
from -18.0 to +0.45 ps (round 4) and -2.7 ps (round 5). The channel's M3 nets had never been routed again, since the
incremental reroute keeps old guides; the round now routes every channel net through lanes, on M7 for the long ones,
and round 5 has no slew pin over at any corner. Both rounds leave detailed-route violations (675 and 295), most in
the band under tile 4's pins where hold buffers went in front of the tiles' output registers (runs/strip-route-5.rst,
repair rounds 4 and 5). **The committed flow's strip-eco target is that of round 5 with its route violations; a clean
`make signoff` will not reproduce repair round 2.**

![Routed strip](runs/strip-route-5.png)

Routed strip (run strip-route-5, repair round 2 of its ECO stage): eight tiles above the 27 um spine band, the
centre's logic in the middle of the band, and the AHB rows at the north end of the channel between tiles 3 and 4.

![Routed tile](runs/tile-route-3.png)

Routed tile (run tile-route-3; its swap round tile-vt-1 changed no shape but the implants of 25 cells): the posterior and V2C register-file stacks at the top left, the six 128 x 64 SRAMs in
two columns at the east, pins on the south edge.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 937.2 ps | tile signoff: setup +4.3 ps, hold +8.7 ps at FF | tile-signoff-5 (rebuild of tile-signoff-4), db90f4b |
| | | strip signoff: setup -18.0 ps at SS (func, log_ready path), hold +4.9 ps, func and shift, SS to FF | strip-signoff-4, repair round 2 of strip-route-5, 958bf5a |
| | | flat over both levels: setup -2.3 ps at SS, hold -0.8 ps at FF (func and shift) | flat-5, 958bf5a |
| Throughput, workload run | 4.4 million frames/s or more | 4.4091 | signoff bench, tile-signoff-4 |
| Frame cycles at 10 iterations | 256 + 1,680 | 1,936 on every tile | bench |
| Capture, table, replay cycles | the model's pre-release figures | equal (101, 3, frames + 105) | bench |
| Noise accuracy | six sigma | tail within 0.9% of 2Q(t) up to 6.0 | model test |
| Coverage, lines and branches | 90% | strip 96.7% and 94.3%, tile 95.7% and 93.0% | signoff coverage, runs verif-strip and verif-tile, bdc0f18 |
| Tile cells | 162,000 planned | 80,883 at synthesis, 91,518 routed | tile-signoff-4, tile-route-3 |
| Strip cells | 60,000 planned | 29,221 at synthesis; 41,778 after the ECO stage, fill, decap and taps apart | strip-signoff-4, check-targets on strip-route-5 |
| Noise lanes | 4 to 6 | 4 | tile-synthesis-lanes |
| Tile starting utilization | 52% | 51.9% (187.92 x 164.70 um) | check-targets on tile-vt-1 |
| Die area goal | tile 30,300 to 31,600 um2, strip 294,500 to 306,500 um2 | tile 30,950 um2; strip 1,550.0 x 193.9 um, 300,545 um2 | tile-signoff-4, strip-route-3 |
| Strip outline | about 8:1 | 1,550.0 x 193.9 um, 8.00:1 | check-targets, strip-route-2 |
| Channels between tiles | at most 10 um | 6.05 um | check-targets, strip-route-2 |
| SLVT share | at most 28% a level | tile 5.4%, strip 1.6% | check-targets on tile-vt-1 (rebuilt) and repair round 2 of strip-route-5 |
| Scan chains | 8 a tile, 4 in the spine | tile 8 x 1,722 to 1,723; strip 68 chains (64 x 1,722 to 1,723, 3 x 3,046, chain 67 of 107), scan shift passes | scan-shift-tile, scan-shift-strip |
| Static IR drop | 1.0% tile, 1.0% strip, 2% over both | tile 0.73% worst rail (tile-signoff-5); strip 0.63% worst rail (strip-signoff-4); both 1.25% VDD, 1.29% VSS (check-targets) | tile-signoff-5, strip-signoff-4 |
| Skew across the hierarchy | 100 ps | 81.0 ps at SS, 64.2 ps at FF | flat-5, 958bf5a |
| DRC and LVS | clean | tile 0 and pass (tile-signoff-5); strip pass on 624 drawn windows of 3,120, LVS pass (strip-signoff-4) | tile-signoff-5, strip-signoff-4 |

Timing figures rest on typical-only memory views with a 10% derate, so they are estimates. Misses stand in
signoff/pending with their causes.

RTL freeze: the RTL is frozen at commit 84a6696 (runs/rtl-changes.rst). Both levels were rebuilt from it, and from
here an RTL change needs a reason from a report, a review finding or a failing test.

## Open items

- Strip slew (signoff electrical): 5 pins over 320 ps at SS, 2 at FF, on nets that cross the AHB channel between the
  AHB rows at its north end and the band; the worst, net17209, runs 151 um on M3 from a BUFx16f (_43989_/A 398 ps).
  Before the AHB rows there were 14 pins at up to 497 ps (runs/strip-route-3.rst, runs/strip-route-5.rst).
- Strip setup (signoff slack): -18.0 ps at SS from log_ready into the log port buffer's main_data on the final
  database. The cause was the repair round's port reference, picked before its parasitics; with the SDC read after
  them, rounds 4 and 5 read +0.45 and -2.7 ps, but neither routes clean.
- Strip routing of repair rounds 4 and 5: 675 and 295 detailed-route violations, most under tile 4's pins in the
  band, and in round 5 one M7 channel net beside the VDD strap (V6 cut spacing). A round without the tile-output
  hold patch and with the M7 lanes kept off the straps (eco7) still left 214, 108 of them in the band between x = 900
  and 1,000 um and one in the channel; the band's crowding there is the next cause to find.
- Flat timing: hold at FF -0.8 ps (func and shift) on three of the tiles' record outputs into the band, and setup
  at SS -2.3 ps on the log_ready path above (flat-5). The tiles' scan inputs, -5.3 ps before, pass with 15 ps of
  hold uncertainty at the tile's clock pin in the strip's SDC: the tile's Liberty view carries nominal check arcs,
  without the tile's own derates.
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
  as strip-route-5 was built.
- Release 1.0 (a `make signoff` from a clean checkout, then `signoff run --release`) has not been made: the whole
  chain runs longer than one working session, and the strip is not signed off.
- Mutant survivors are listed with their reasons in doc/verification.rst (tile 29 of 30 killed, strip 29 of 30).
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
  flow/common/eco.tcl and eco_swap.tcl: the tile's threshold-voltage swap, the strip's balance round and repair round), runs `signoff run` at each level, and
  then the project's own checks: scan shift through every chain (`make scan-shift-tile`, `scan-shift-strip`), the
  four-state reset simulation (`four-state-tile`, `four-state-strip`), flat timing across the levels (`flat-timing`)
  and the targets that signoff does not measure (`check-targets`). Each check has a `-fails` target that runs it on a
  bad input. It takes hours and runs outside CI.

Documents: doc/plan.rst (the specification), doc/interface.rst (ports, registers, records, resets),
doc/design_review.rst, doc/verification.rst, doc/integration.rst. Run records are in runs/.
