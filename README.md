# Khujand-TSE

Khujand-TSE is the trapping-set capture and replay strip of an LDPC error-floor emulator. Eight identical decoder tiles
(one hardened tile, tse_tile, placed eight times) sit in a row above a spine band. Each tile draws channel noise from a
64-bit frame seed, decodes a 1,024-bit QC-LDPC frame with layered offset min-sum on a programmable 4 x 32 base matrix of
32 x 32 circulants, and captures the frames that still fail at the iteration limit into a record and an occurrence
table indexed by a CRC-32 signature. Replay decodes a captured seed again over a list of noise scales and reports the
smallest scale that still lands in the same trapping set. The spine (in tse_strip) holds the AHB-Lite register port,
job dispatch and a 128-bit log port toward the LPDDR5X controller. It is built on ASAP7 with OpenROAD-flow-scripts at
1.067 GHz, after the memory release that withdrew the 256 x 64 SRAM: 18 macros a tile, 144 in the strip.

**Status: first full pass, not signed off; RTL frozen at 84a6696.** The tile is routed (0 DRC), has its GDS and
views, and has had a whole `signoff run`: 24 checks pass, setup and hold are met, and slew (0.1 ps on 3 pins) and IR
drop are open (tile-route-2). The strip is routed (0 DRC in the flow), has its GDS and views, and has had a whole
`signoff run` with 20 checks passing. It misses setup and hold, port skew, slew and IR drop, and its whole run's GDS
held the tile as an empty cell (LVS passes on the GDS merged since). Each miss is in signoff/pending with its cause
(strip-route-2).

![Routed strip](runs/strip-route-2.png)

Routed strip (run strip-route-2): eight tiles above the 27 um spine band, the centre's logic in the middle of the band.

![Routed tile](runs/tile-route-2.png)

Routed tile (run tile-route-2): the posterior and V2C register-file stacks at the top left, the six 128 x 64 SRAMs in
two columns at the east, pins on the south edge.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 937.2 ps | tile routed, signoff: setup +10.0 ps, hold +8.2 ps at FF | tile-route-2, 51f6c65 |
| | | strip routed, signoff: setup -101.7 ps (68 endpoints), hold -43 ps at SS and -106 ps at FF | strip-route-2, 659101a |
| Throughput, workload run | 4.4 million frames/s or more | 4.4091 | signoff bench, tile-route-2 |
| Frame cycles at 10 iterations | 256 + 1,680 | 1,936 on every tile | bench |
| Capture, table, replay cycles | the model's pre-release figures | equal (101, 3, frames + 105) | bench |
| Noise accuracy | six sigma | tail within 0.9% of 2Q(t) up to 6.0 | model test |
| Coverage, lines and branches | 90% | strip 96.7% and 94.3%, tile 95.7% and 93.0% | signoff coverage in CI, 659101a |
| Tile cells | plan 27,000 placed, limit 54,000 planned | 80,883 at synthesis, 91,527 routed | tile-route-2 |
| Spine cells | 15,000 | 41,176 routed, 4,170 of them hold buffers | strip-route-2 |
| Noise lanes | 4 to 6 | 4 | tile-synthesis-lanes |
| Tile starting utilization | 52% | 51.9% (187.92 x 164.70 um) | check-targets, tile-route-2 |
| Strip outline | about 8:1 | 1,550.0 x 193.9 um, 8.00:1 | check-targets, strip-route-2 |
| Channels between tiles | at most 10 um | 6.05 um | check-targets, strip-route-2 |
| SLVT share | at most 28% a level | tile 5.3%, strip 1.8% | check-targets, strip-route-2 |
| Scan chains | 8 a tile, 4 in the spine | tile 8 x 1,722 to 1,723; strip 68 chains (64 x 1,722 to 1,723, 3 x 3,046, chain 67 of 107), scan shift passes | scan-shift-tile, scan-shift-strip |
| Static IR drop | 0.6% tile, 1.4% strip, 2% over both | tile 0.90% VDD, 1.07% VSS; strip 5.78%, 5.82%; sum 6.68%, 6.88% | tile-route-2, strip-route-2 |
| Skew across the hierarchy | 100 ps | flat timing: 194 ps at SS, 232 ps at FF | strip-route-2 |
| DRC and LVS | clean | tile clean; strip 0 in the flow, signoff below | tile-route-2 |

Timing figures rest on typical-only memory views with a 10% derate, so they are estimates. Misses stand in
signoff/pending with their causes.

RTL freeze: the RTL is frozen at commit 84a6696 (runs/rtl-changes.rst). Both levels were rebuilt from it, and from
here an RTL change needs a reason from a report, a review finding or a failing test.

## Open items

- Strip clock: the delay chains are trimmed after the tree at SS only, and the centre's chain of BUFx2 runs early at
  TT and FF against the trunk's wires. That is the cause of the hold misses (572 endpoints at FF), the log port's
  skew and output hold, and most of the 232 ps of flat skew. The chains need balancing at every corner, then hold
  repair on the routed strip.
- Strip setup at SS (-101.7 ps, the log merger's fetch select) and slew (53 pins) were lost in routing around the
  congested centre, after the repairs after global routing were skipped because ORFS's incremental reroutes did not
  end with the band's small overflow (strip-route-2). A repair round on the routed strip is the next step.
- Strip IR drop is 5.8% a rail against 1.4%: the M7 straps and the M8/M9 mesh are too thin for eight tiles.
- The strip's GDS of the whole run had the tile as an empty cell, which LVS and DRC failed. The configuration now
  merges the tile's GDS, and LVS passes on the merged GDS (run --only); DRC on it was stopped at a 22-minute limit
  without a result. The crossing schemes and the unread HTRANS[0] are now
  listed in signoff/strip.toml, and both checks pass with them (run --only).
- Flat skew across both levels is 194 ps at SS; the tile's own registers already span 126 ps of it there.
- Tile: IR drop (0.90% and 1.07% against 0.6%) is now worst at the register files' supply bars, and slew misses by
  0.1 ps on three pins at FF. The ECO stage for the routed tile (flow/tile/eco.tcl, flow/eco.mk) is written; its
  repair cleared every slew and setup miss of the previous tile by estimate, but its detailed route stopped (DRT-1231,
  then memory), so it is not part of `make signoff`.
- Global routing leaves M7 no capacity over the tiles, so the AHB port enters in the channel between tiles 3 and 4
  instead of over the tiles (its pins stay on the north edge). The cause is the router's rule for the layer just
  above a block's highest obstruction, which is the top routing layer here (the tile's abstract obstructs M1 to
  M6, the strip routes to M7), not a tool fault (runs/strip-m7-capacity.rst).
- The tile is about 81,000 cells at synthesis against the plan's 27,000, and the spine about 41,000 against 15,000.
  Four lanes, the least of the accepted range, are used; the synthesized tile is 1.50 times the locked planned size.
- Mutant survivors are listed with their reasons in doc/verification.rst, two of them new on the frozen RTL.
- The review's equivalence proof (S9) and read comparison (S10) were run outside the repository and are not make
  targets. The tree's read-data latency of four is fixed by its depth and not tied to the band's STAGES.

## Using the repository

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7 kit, Verilator, Icarus Verilog, KLayout and Python 3.

- `make ci` is the test command that CI runs (`.ci/run`): lock, the model's tests, signoff's lock, design, bench,
  coverage and mutants at both levels, the kit set-up test, the tile through placement with the tools' reports and the floorplan
  check, and `signoff run --early` on the placed tile and the synthesized strip.
- `make model-test` runs the reference model's tests, and `make cases` regenerates the testbench's expected data.
- Flow targets per level are in flow/flow.mk: `make tile-synth`, `tile-floorplan`, `tile-place`, `tile-cts`,
  `tile-route`, `tile-final`, `tile-views` and `tile-signoff`, and the same for the strip.
- `make signoff` rebuilds both levels from a clean checkout to GDS and views, runs `signoff run` at each level, and
  then the project's own checks: scan shift through every chain (`make scan-shift-tile`, `scan-shift-strip`), the
  four-state reset simulation (`four-state-tile`, `four-state-strip`), flat timing across the levels (`flat-timing`)
  and the targets that signoff does not measure (`check-targets`). Each check has a `-fails` target that runs it on a
  bad input. It takes hours and runs outside CI.

Documents: doc/plan.rst (the specification), doc/interface.rst (ports, registers, records, resets),
doc/design_review.rst, doc/verification.rst, doc/integration.rst. Run records are in runs/.
