# Khujand-TSE

Khujand-TSE is the trapping-set capture and replay strip of an LDPC error-floor emulator. Eight identical decoder tiles
(one hardened tile, tse_tile, placed eight times) sit in a row above a spine band. Each tile draws channel noise from a
64-bit frame seed, decodes a 1,024-bit QC-LDPC frame with layered offset min-sum on a programmable 4 x 32 base matrix of
32 x 32 circulants, and captures the frames that still fail at the iteration limit into a record and an occurrence
table indexed by a CRC-32 signature. Replay decodes a captured seed again over a list of noise scales and reports the
smallest scale that still lands in the same trapping set. The spine (in tse_strip) holds the AHB-Lite register port,
job dispatch and a 128-bit log port toward the LPDDR5X controller. It is built on ASAP7 with OpenROAD-flow-scripts at
1.067 GHz, after the memory release that withdrew the 256 x 64 SRAM: 18 macros a tile, 144 in the strip.

**Status: first full pass, not signed off.** The tile is routed, has its GDS and views, and has had a whole
`signoff run` (24 checks pass; setup at SS, slew and IR drop open). The strip is placed and has its clock tree, but its
global route does not converge in the spine band, so it has no routed database, GDS or whole sign-off run yet.

![Routed tile](runs/tile-route-1.png)

Routed tile (run tile-route-1): the posterior and V2C register-file stacks at the top left, the six 128 x 64 SRAMs in
two columns at the east, pins on the south edge.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 937.2 ps | tile routed, signoff: setup -18.6 ps (5 endpoints), hold +4.7 ps at FF | tile-signoff-1, ece3205 |
| | | tile placed WNS -7.2 ps | tile-placement-5, 560afa8 |
| | | strip placed WNS 0.0 ps on the placed tile's views, -122.2 ps on the routed tile's | strip-placement-3f, strip-route-1 |
| | | strip after the clock tree WNS -380 ps (estimate), not routed | strip-route-1, a7cb07b |
| Throughput, workload run | 4.4 million frames/s or more | 4.4091 | signoff bench, ece3205 |
| Frame cycles at 10 iterations | 256 + 1,680 | 1,936 on every tile | bench |
| Capture, table, replay cycles | the model's pre-release figures | equal (101, 3, frames + 105) | bench |
| Noise accuracy | six sigma | tail within 0.9% of 2Q(t) up to 6.0 | model test |
| Coverage, lines and branches | 90% | strip 96.6% and 94.3%, tile 95.6% and 93.0% | signoff coverage, 1d964dd |
| Tile cells | plan 27,000 placed, limit 54,000 planned | 80,203 at synthesis, 87,435 routed | tile-signoff-1 |
| Spine cells | 15,000 | 38,662 after the clock tree | strip-route-1 |
| Noise lanes | 4 to 6 | 4 | tile-synthesis-lanes |
| Tile starting utilization | 52% | 51.8% | check-targets, e91be16 |
| Strip outline | about 8:1 | 1,501.6 x 187.9 um, 7.99:1 | check-targets |
| Channels between tiles | at most 10 um | 6.05 um | check-targets |
| SLVT share | at most 28% a level | tile 5.2%, strip 2.3% | check-targets |
| Scan chains | 8 a tile, 4 in the spine | tile 8 x 1,715; strip shift check below | scan-shift-tile |
| Static IR drop | 0.6% tile, 1.4% strip | tile 1.03% VDD, 0.98% VSS; strip not run | tile-signoff-1 |
| Skew across the hierarchy | 100 ps | tile alone 75 ps; flat timing not run | tile-signoff-1 |
| DRC and LVS | clean | tile clean; strip not run | tile-signoff-1 |

Timing figures rest on typical-only memory views with a 10% derate, so they are estimates. Misses stand in
signoff/pending with their causes.

## Open items

- The strip's band has more horizontal wires at its centre (about 1,060 nets across one x) than its 16.2 um holds
  (about 700 tracks after the router's adjustment), so global routing does not converge (strip-route-1). A 21.6 um
  band cut the overflow from 441,849 to 59,014 but not to zero (strip-band-1). The next pass makes the band taller,
  reshaping the tile to keep the outline near 8:1, and cuts band wires where it is cheap.
- The strip's clock trunk balances the tiles (pins within 6 ps) but the band's registers see a long trunk, and merger
  paths between taps lose about 75 ps to the derate. The centre's registers are to share one tap.
- The tile misses setup at SS by 18.6 ps (interface register read, capture port address), the 320 ps slew limit on 15
  to 39 pins, and its 0.6% IR share (1.03%). The fixes are two register stages, an ECO repair, and denser M5 straps.
- rec_last is unknown after reset (four-state check): the capture unit's record_last has no reset. With that and the
  two register stages, the RTL is not frozen yet.
- The tile is about 80,000 cells at synthesis against the plan's 27,000, and the spine about 38,000 against 15,000.
  Four lanes, the least of the accepted range, are used; the synthesized tile is 1.49 times the locked planned size.
- Mutant survivors are listed with their reasons in doc/verification.rst.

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
