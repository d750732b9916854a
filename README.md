# Khujand-TSE

Khujand-TSE is the trapping-set capture and replay strip of an LDPC error-floor emulator. Eight identical decoder tiles
(one hardened tile, tse_tile, placed eight times) sit in a row above a spine band. Each tile draws channel noise from a
64-bit frame seed, decodes a 1,024-bit QC-LDPC frame with layered offset min-sum on a programmable 4 x 32 base matrix of
32 x 32 circulants, and captures the frames that still fail at the iteration limit into a record and an occurrence
table indexed by a CRC-32 signature. Replay decodes a captured seed again over a list of noise scales and reports the
smallest scale that still lands in the same trapping set. The spine (in tse_strip) holds the AHB-Lite register port,
job dispatch and a 128-bit log port toward the LPDDR5X controller. It is built on ASAP7 with OpenROAD-flow-scripts at
1.067 GHz, after the memory release that withdrew the 256 x 64 SRAM: 18 macros a tile, 144 in the strip.

**Status: trial netlist, placed; not signed off.** Both levels are synthesized and placed on the designed floorplan.
The tile meets the placed-timing target; the strip does not yet (-107 ps against -47 ps).
No level has been routed, and no full `signoff run` has been made. Open items are listed below.

![Placed tile](runs/tile-placement-4.png)

Placed tile (run tile-placement-4): posterior and V2C register-file stacks at the top left, the six 128 x 64 SRAMs in
two columns at the east, pins on the south edge.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 937.2 ps | tile placed WNS -7.2 ps | tile-placement-5, 560afa8 |
| | | strip placed WNS -107.4 ps (target -47 ps: open) | strip-placement-2 |
| Throughput, workload run | 4.4 million frames/s or more | 4.4091 | bench, 560afa8 |
| Frame cycles at 10 iterations | 256 + 1,680 | 1,936 on every tile | bench, 560afa8 |
| Capture, table, replay cycles | the model's pre-release figures | equal (101, 3, frames + 105) | bench, 560afa8 |
| Noise accuracy | six sigma | tail within 0.9% of 2Q(t) up to 6.0 | model test |
| Tile cells | plan 27,000 placed, limit 54,000 planned | 80,221 at synthesis, 77,909 placed | tile-placement-5, 560afa8 |
| Spine cells | 15,000 | about 32,000 (yosys estimate) | strip-placement-2 |
| Noise lanes | 4 to 6 | 4 | tile-synthesis-lanes |
| Tile starting utilization | 52% | 51.8% | tile-placement-5, 560afa8 |
| Strip outline | about 8:1 | 1,502 x 188 um, 7.99:1 | tile-placement-5, 560afa8 |
| Channels between tiles | at most 10 um | 6.05 um | strip floorplan |
| SLVT share | at most 28% | 5.2% (tile) | tile-placement-5, 560afa8 |
| Scan chains | 8 a tile, 4 in the spine | 8 balanced; 3 balanced and 1 clk_ahb | check_floorplan |
| Setup and hold at SS and FF, every mode, routed | no negative slack | not yet run | |
| Static IR drop | 0.6% tile, 1.4% strip | not yet run | |
| Skew across the hierarchy | 100 ps | not yet run | |

Timing figures are ORFS's at placement with ideal clocks, and rest on typical-only memory views with a 10% derate, so
they are estimates.

## Open items

- The tile synthesizes to about 80,000 cells against the plan's 27,000 (29,700 at synthesis). The noise lanes (one
  Threefry-2x32-13 generator, inverse-CDF, scale and quantizer each), the check-node array and the shifters are each
  two to four times their estimate. Four lanes, the least of the accepted range, are used, and the plan's size is to be
  corrected; the synthesized count is 1.49 times the locked planned size.
- Clock trees, routing, GDS, the hand-off views and every sign-off check beyond lock, design, bench, mutants and the
  early checks are the next step.
- Mutant survivors (strip and tile) need better tests: see runs/ and doc/verification.rst.

## Using the repository

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7 kit, Verilator, Icarus Verilog, KLayout and Python 3.

- `make ci` is the test command that CI runs (`.ci/run`): lock, the model's tests, signoff's lock, design, bench and
  mutants at both levels, the kit set-up test, the tile through placement with the tools' reports and the floorplan
  check, and `signoff run --early` on the placed tile and the synthesized strip.
- `make model-test` runs the reference model's tests, and `make cases` regenerates the testbench's expected data.
- Flow targets per level are in flow/flow.mk (`make tile-place`, `make strip-place`, ...).

Documents: doc/plan.rst (the specification), doc/interface.rst (ports, registers, records, resets),
doc/design_review.rst, doc/verification.rst, doc/integration.rst. Run records are in runs/.
