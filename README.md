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
(tile-signoff-4, on the swap round tile-vt-1 of tile-route-3: setup +4.3 ps, hold +8.7 ps, IR drop 0.73%, DRC 0).
The strip's whole run gives SIGNOFF OPEN (strip-signoff-3, on the repair round of strip-route-3): 26 checks pass,
among them slack in both modes at every corner (setup +1.1 ps, hold +1.3 ps), IR drop (0.64% against 1.0%), DRC on
the merged GDS (624 drawn windows of 3,120), LVS and levels. Three items stay open: the slew of the AHB inputs, whose
wires run 165 um on M3 in the channel between tiles 3 and 4; one clock leaf's slew at TT (94 ps against 60 ps); and
the tile abstract that the strip was routed with, whose obstructions differ from the final one's. Flat timing over
both levels passes setup and skew (80 and 65 ps against 100 ps) and misses hold at FF by 5.3 ps; the targets check,
scan shift and four-state pass. RTL frozen at 84a6696. Each miss is in signoff/pending with its cause; the strip's
next build (strip-route-4, in progress) carries the fixes for the first and the third.

![Routed strip](runs/strip-route-3.png)

Routed strip (run strip-route-3, before its ECO stage, whose rounds added about 1,160 cells and moved no tile):
eight tiles above the 27 um spine band, the centre's logic in the middle of the band.

![Routed tile](runs/tile-route-3.png)

Routed tile (run tile-route-3; its swap round tile-vt-1 changed no shape but the implants of 25 cells): the posterior and V2C register-file stacks at the top left, the six 128 x 64 SRAMs in
two columns at the east, pins on the south edge.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 937.2 ps | tile signoff: setup +4.3 ps, hold +8.7 ps at FF | tile-signoff-4, db90f4b |
| | | strip signoff: setup +1.1 ps, hold +1.3 ps, func and shift, SS to FF | strip-signoff-3, repair round of strip-route-3, 3c67a0e |
| | | flat over both levels: setup +6.2 ps at SS, hold -5.3 ps at FF (func), -2.9 ps (shift) | flat-vt-1, db90f4b |
| Throughput, workload run | 4.4 million frames/s or more | 4.4091 | signoff bench, tile-signoff-4 |
| Frame cycles at 10 iterations | 256 + 1,680 | 1,936 on every tile | bench |
| Capture, table, replay cycles | the model's pre-release figures | equal (101, 3, frames + 105) | bench |
| Noise accuracy | six sigma | tail within 0.9% of 2Q(t) up to 6.0 | model test |
| Coverage, lines and branches | 90% | strip 96.7% and 94.3%, tile 95.7% and 93.0% | signoff coverage, runs verif-strip and verif-tile, bdc0f18 |
| Tile cells | 162,000 planned | 80,883 at synthesis, 91,518 routed | tile-signoff-4, tile-route-3 |
| Strip cells | 60,000 planned | 29,229 at synthesis, 44,059 routed, 45,222 after the ECO stage | strip-route-3 |
| Noise lanes | 4 to 6 | 4 | tile-synthesis-lanes |
| Tile starting utilization | 52% | 51.9% (187.92 x 164.70 um) | check-targets on tile-vt-1 |
| Die area goal | tile 30,300 to 31,600 um2, strip 294,500 to 306,500 um2 | tile 30,950 um2; strip 1,550.0 x 193.9 um, 300,545 um2 | tile-signoff-4, strip-route-3 |
| Strip outline | about 8:1 | 1,550.0 x 193.9 um, 8.00:1 | check-targets, strip-route-2 |
| Channels between tiles | at most 10 um | 6.05 um | check-targets, strip-route-2 |
| SLVT share | at most 28% a level | tile 5.4%, strip 1.7% | check-targets on tile-vt-1 and the strip's repair round |
| Scan chains | 8 a tile, 4 in the spine | tile 8 x 1,722 to 1,723; strip 68 chains (64 x 1,722 to 1,723, 3 x 3,046, chain 67 of 107), scan shift passes | scan-shift-tile, scan-shift-strip |
| Static IR drop | 1.0% tile, 1.0% strip, 2% over both | tile 0.73% worst rail (tile-signoff-4); strip 0.64% worst rail (strip-signoff-3); both 1.26% VDD, 1.21% VSS (check-targets) | tile-signoff-4, strip-signoff-3 |
| Skew across the hierarchy | 100 ps | 80.4 ps at SS, 65.4 ps at FF | flat-vt-1, db90f4b |
| DRC and LVS | clean | tile 0 and pass (tile-signoff-4); strip pass on 624 drawn windows of 3,120, LVS pass (strip-signoff-3) | tile-signoff-4, strip-signoff-3 |

Timing figures rest on typical-only memory views with a 10% derate, so they are estimates. Misses stand in
signoff/pending with their causes.

RTL freeze: the RTL is frozen at commit 84a6696 (runs/rtl-changes.rst). Both levels were rebuilt from it, and from
here an RTL change needs a reason from a report, a review finding or a failing test.

## Open items

- Strip slew (signoff electrical): 14 pins over 320 ps at SS, the first buffers of AHB inputs (input53/A 497 ps).
  Their wires run 165 um south on M3 (36 ohm/um) in the channel between tiles 3 and 4, which has no rows for
  repeaters. The repair round and an incremental reroute off M3 did not clear them. The strip's next build keeps M3
  out of the channel at its first global route (flow/strip/global_route.tcl); on that build's global route (strip-route-4,
  in progress) 11 of the 56 inputs remain on M3, against 37 before (runs/strip-route-3.rst).
- Strip clock slew (signoff clocks): 94.2 ps against 60 ps at TT on u_spine.u_reg_bus.cfg_valid_q[7], and just over
  60 ps on five flops of tile 5's centre, all on one leaf that reaches 97 um east of its buffer.
- Strip macros:lef/tse_tile: the strip was placed and routed with the abstract of the tile's placement. The abstract
  writer now widens every obstruction to the tile's whole outline, so that every stage's abstract is the same; the
  strip needs its next build to carry it.
- Flat timing: hold at FF misses by 5.3 ps (func) and 2.9 ps (shift) on the tiles' scan inputs and the record ports
  into the band, which flat timing reads 5 to 7 ps worse than the strip does with the tile's Liberty view. A third
  ECO round repairs hold on the routed strip (`make -f flow/flow.mk strip-eco-hold`); at 30 and 25 ps it did not
  converge, and at 17 ps it has not yet run, so it stays out of `make signoff`.
- The tile's useful-skew ECO round (flow/tile/eco_skew.tcl, tile-eco-1) left 30 spacing faults on clock nets it did
  not touch; the tile's setup path is met by the threshold-voltage swap instead, and the useful-skew round stays out.
- Global routing leaves M7 no capacity over the tiles, so the AHB port enters in the channel between tiles 3 and 4
  instead of over the tiles (its pins stay on the north edge). The cause is the router's rule for the layer just
  above a block's highest obstruction, which is the top routing layer here (the tile's abstract obstructs M1 to
  M6, the strip routes to M7), not a tool fault (runs/strip-m7-capacity.rst).
- The strip of strip-route-3 was built against views of the tile's placement and global route for its early stages,
  and against the tile's final views from its final report on. A `make signoff` reads the final views at every stage.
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
