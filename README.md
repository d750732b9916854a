# Khujand-TSE

Khujand-TSE is the trapping-set capture and replay strip of an LDPC error-floor emulator. Eight identical decoder tiles
(one hardened tile, tse_tile, placed eight times) sit in a row above a spine band. Each tile draws channel noise from a
64-bit frame seed, decodes a 1,024-bit QC-LDPC frame with layered offset min-sum on a programmable 4 x 32 base matrix of
32 x 32 circulants, and captures the frames that still fail at the iteration limit into a record and an occurrence
table indexed by a CRC-32 signature. Replay decodes a captured seed again over a list of noise scales and reports the
smallest scale that still lands in the same trapping set. The spine (in tse_strip) holds the AHB-Lite register port,
job dispatch and a 128-bit log port toward the LPDDR5X controller. It is built on ASAP7 with OpenROAD-flow-scripts at
1.067 GHz, after the memory release that withdrew the 256 x 64 SRAM: 18 macros a tile, 144 in the strip.

**Status: not signed off; closure in progress, RTL frozen at 84a6696.** The tile was rebuilt (tile-route-3) and had
a whole `signoff run`: 25 checks pass, IR drop (0.62% and 0.73% against 1.0%) and slew now pass, and one setup path
misses by 4.6 ps (tile-signoff-3). Its ECO stage, a useful-skew edit on the routed tile, gives that path +6.7 ps on
extracted parasitics; its routed result is not yet signed off. The strip was rebuilt with the new clock balance, power
mesh and layer reserve (strip-route-3): global routing has no overflow and the repairs after it ran, but detailed
routing moved the clock trunk, and the flow's final report shows setup -30.3 ps, hold -25.3 ps and 38 slew pins. Its
ECO stage (a balance round on the routed strip, then a repair round) is the fix, and the strip has had no whole
`signoff run` on this build. Each miss is in signoff/pending with its cause.

![Routed strip](runs/strip-route-3.png)

Routed strip (run strip-route-3, before its ECO stage): eight tiles above the 27 um spine band, the centre's logic in
the middle of the band.

![Routed tile](runs/tile-route-3.png)

Routed tile (run tile-route-3): the posterior and V2C register-file stacks at the top left, the six 128 x 64 SRAMs in
two columns at the east, pins on the south edge.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 937.2 ps | tile routed, signoff: setup -4.6 ps (1 endpoint), hold +8.7 ps at FF | tile-signoff-3, 2dbc562 |
| | | strip routed, flow's final report: setup -30.3 ps, hold -25.3 ps, before its ECO stage | strip-route-3, 2dbc562 |
| Throughput, workload run | 4.4 million frames/s or more | 4.4091 | signoff bench, tile-signoff-3 |
| Frame cycles at 10 iterations | 256 + 1,680 | 1,936 on every tile | bench |
| Capture, table, replay cycles | the model's pre-release figures | equal (101, 3, frames + 105) | bench |
| Noise accuracy | six sigma | tail within 0.9% of 2Q(t) up to 6.0 | model test |
| Coverage, lines and branches | 90% | strip 96.7% and 94.3%, tile 95.7% and 93.0% | signoff coverage, runs verif-strip and verif-tile, bdc0f18 |
| Tile cells | 162,000 planned | 80,901 at synthesis, 91,518 routed | tile-route-3 |
| Strip cells | 60,000 planned | 29,229 at synthesis, 44,059 routed | strip-route-3 |
| Noise lanes | 4 to 6 | 4 | tile-synthesis-lanes |
| Tile starting utilization | 52% | 51.9% (187.92 x 164.70 um) | check-targets, tile-route-2 |
| Die area goal | tile 30,300 to 31,600 um2, strip 294,500 to 306,500 um2 | tile 30,950 um2; strip 1,550.0 x 193.9 um, 300,545 um2 | tile-signoff-3, strip-route-3 |
| Strip outline | about 8:1 | 1,550.0 x 193.9 um, 8.00:1 | check-targets, strip-route-2 |
| Channels between tiles | at most 10 um | 6.05 um | check-targets, strip-route-2 |
| SLVT share | at most 28% a level | tile 5.3%, strip 1.8% | check-targets, strip-route-2 |
| Scan chains | 8 a tile, 4 in the spine | tile 8 x 1,722 to 1,723; strip 68 chains (64 x 1,722 to 1,723, 3 x 3,046, chain 67 of 107), scan shift passes | scan-shift-tile, scan-shift-strip |
| Static IR drop | 1.0% tile, 1.0% strip, 2% over both | tile 0.62% VDD, 0.73% VSS (tile-signoff-3); strip not measured by signoff on strip-route-3 (5.78% and 5.82% in strip-route-2, before the new mesh) | tile-signoff-3, strip-route-2 |
| Skew across the hierarchy | 100 ps | not run on this build; 194 ps at SS and 232 ps at FF in strip-route-2 | strip-route-2 |
| DRC and LVS | clean | tile clean (tile-signoff-3); strip 0 in the flow, no whole signoff DRC yet | tile-signoff-3, strip-route-3 |

Timing figures rest on typical-only memory views with a 10% derate, so they are estimates. Misses stand in
signoff/pending with their causes.

RTL freeze: the RTL is frozen at commit 84a6696 (runs/rtl-changes.rst). Both levels were rebuilt from it, and from
here an RTL change needs a reason from a report, a review finding or a failing test.

## Open items

- Tile setup: one path of 18 gates, from the check map's parity register through the frame counter's ripple carry,
  misses by 4.6 ps at SS. Its launch register hangs on the capture gate's branch, 56 ps after the counter's leaf.
  repair_timing and sizing to x2 made it worse; the ECO stage moves the counter's top bits behind one more clock
  buffer (flow/tile/eco_skew.tcl), which meets the path by 6.7 ps on extracted parasitics before routing
  (runs/tile-route-3.rst). The routed result needs its whole run.
- Strip clock: the balance is now made at SS and FF from the tiles' measured register arrivals, and the centre has
  its own tap on the trunk (runs/strip-clock-3.rst). After the tree the tile pins stood within 20 ps and the band
  groups at +10 to +22 ps (SS) and -20 to -27 ps (FF) from the tiles' registers, but detailed routing moved the
  trunk's long nets again. The ECO stage sets the chains on the routed strip, then repairs in a second round, since
  OpenROAD's estimator refuses a repair in a session that has edited the netlist by odb (EST-0005, EST-0104).
- Strip DRC on the GDS merged with the tile's has not had a whole run that ended; with patience 24 it needs about
  90 minutes at eight jobs.
- Strip IR drop with the new mesh has not been measured by signoff (5.8% a rail before it, in strip-route-2).
- Flat timing, the targets check, scan shift and the four-state check have not been run on this build.
- Global routing leaves M7 no capacity over the tiles, so the AHB port enters in the channel between tiles 3 and 4
  instead of over the tiles (its pins stay on the north edge). The cause is the router's rule for the layer just
  above a block's highest obstruction, which is the top routing layer here (the tile's abstract obstructs M1 to
  M6, the strip routes to M7), not a tool fault (runs/strip-m7-capacity.rst).
- The strip of strip-route-3 was built against views of the tile's placement and global route for its early stages,
  while the tile was still routing, and against the tile's final views from its final report on. A `make signoff`
  reads the final views at every stage.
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
  flow/common/eco.tcl: the tile's useful skew, the strip's balance round and repair round), runs `signoff run` at each level, and
  then the project's own checks: scan shift through every chain (`make scan-shift-tile`, `scan-shift-strip`), the
  four-state reset simulation (`four-state-tile`, `four-state-strip`), flat timing across the levels (`flat-timing`)
  and the targets that signoff does not measure (`check-targets`). Each check has a `-fails` target that runs it on a
  bad input. It takes hours and runs outside CI.

Documents: doc/plan.rst (the specification), doc/interface.rst (ports, registers, records, resets),
doc/design_review.rst, doc/verification.rst, doc/integration.rst. Run records are in runs/.
